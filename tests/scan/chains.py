"""Scan chains of a gate netlist, traced from each scan_out back to its scan_in.

Usage: python3 tests/scan/chains.py NETLIST OUT.svh CELLS... [--listing scan_chains.txt]
"""

import re
import os
import sys

CHAINS = 9
CLOCKS = ["clk"] * 8 + ["ring_clk"]
PASS_THROUGH = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
LOCKUP = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)_\d+$")


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_outputs(cells):
    """Output pins of every cell model."""
    outputs = {}
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", cells, re.S):
        outputs[match.group(1)] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", match.group(3), re.M))
    return outputs


def read_netlist(text, outputs):
    instances = {}
    aliases = {}
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[name(match.group(1))] = name(match.group(2))
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S)}
        instances[name(match.group(2))] = (master, pins)
    drivers = {}
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) and net:
                drivers[net] = (instance, pin)
    return instances, aliases, drivers


def resolve(net, aliases):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net


def clock_root(net, instances, aliases, drivers):
    for _ in range(100):
        net = resolve(net, aliases)
        if net in ("clk", "ring_clk"):
            return net
        if net not in drivers:
            return net
        instance, _ = drivers[net]
        master, pins = instances[instance]
        if "lgcp" in master:
            net = pins["CLK"]
        elif PASS_THROUGH.match(master) or INVERTER.match(master):
            net = pins["A"]
        else:
            return instance
    return net


def main():
    arguments = sys.argv[1:]
    listing = None
    if "--listing" in arguments:
        position = arguments.index("--listing")
        listing = arguments[position + 1]
        del arguments[position:position + 2]
    netlist_file, out_file = arguments[:2]
    outputs = {}
    for cells_file in arguments[2:]:
        with open(cells_file) as handle:
            outputs.update(read_outputs(handle.read()))
    with open(netlist_file) as handle:
        instances, aliases, drivers = read_netlist(handle.read(), outputs)
    # Spare flops stay out of the chains (specification, section Spare cells) until a metal-only
    # change uses one; the spare list beside the chain listing marks it "used by".
    used = set()
    spare_list = os.path.join(os.path.dirname(os.path.abspath(listing or netlist_file)), "spare_cells.tsv")
    if os.path.exists(spare_list):
        with open(spare_list) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) > 5 and fields[5].startswith("used by "):
                    used.add(fields[0])
    scan_flops = {i for i, (master, _) in instances.items()
                  if master.startswith("sg13g2_sdf") and (not i.startswith("spare_") or i in used)}
    errors = []
    lengths = []
    visited = {}
    for chain in range(CHAINS):
        net = "scan_out[%d]" % chain
        flops = []
        inverted = False
        for _ in range(len(instances) + 10):
            net = resolve(net, aliases)
            if net == "scan_in[%d]" % chain:
                break
            if net not in drivers:
                errors.append("chain %d: net %s has no driver" % (chain, net))
                break
            instance, pin = drivers[net]
            master, pins = instances[instance]
            if instance in scan_flops and pin == "Q":
                flops.append(instance)
                net = pins["SCD"]
            elif PASS_THROUGH.match(master):
                net = pins["A"]
            elif LOCKUP.match(master):
                # A lockup latch passes the bit within the cycle
                net = pins["D"]
            elif INVERTER.match(master):
                inverted = not inverted
                net = pins["A"]
            else:
                errors.append("chain %d: broken at %s (%s, pin %s) after %d flops" % (chain, instance, master, pin, len(flops)))
                break
        if inverted:
            errors.append("chain %d: inverts" % chain)
        for flop in flops:
            if flop in visited:
                errors.append("%s is on chains %d and %d" % (flop, visited[flop], chain))
            visited[flop] = chain
            root = clock_root(instances[flop][1]["CLK"], instances, aliases, drivers)
            if root != CLOCKS[chain]:
                errors.append("chain %d: %s is clocked from %s" % (chain, flop, root))
        lengths.append(len(flops))
        print("chain %d on %-8s %5d flops" % (chain, CLOCKS[chain], len(flops)))
    if listing:
        with open(listing) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 3 and not line.startswith("#"):
                    chain, count = int(fields[0]), int(fields[2])
                    if lengths[chain] != count:
                        errors.append("chain %d: %d flops traced, the flow lists %d" % (chain, lengths[chain], count))
    missing = scan_flops - set(visited)
    if missing:
        errors.append("%d scan flops on no chain, e.g. %s" % (len(missing), sorted(missing)[0]))
    for error in errors[:20]:
        print("SCAN FAIL " + error)
    with open(out_file, "w") as out:
        out.write("// generated by tests/scan/chains.py from %s\n" % netlist_file)
        out.write("localparam int ChainLength [9] = '{%s};\n" % ", ".join(str(n) for n in lengths))
    print("%d scan flops, %d on chains" % (len(scan_flops), len(visited)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
