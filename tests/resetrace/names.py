"""Writes resetrace_names.svh for mps_resetrace_tb: probes on a gate-level netlist's tail memory, and
tasks that mark, hold, settle and release the flops of the two reset synchronizers."""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def ref(name):
    # an escaped identifier ends at a space
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def domain_code(domain, flops):
    lines = [f"bit marked_{domain} [{len(flops)}];",
             f"function automatic bit synchronizer_sampling_unknown_{domain}();",
             "  bit any;",
             "  any = 1'b0;"]
    for index, flop in enumerate(flops):
        lines.append(f"  marked_{domain}[{index}] = {ref(flop)}.D === 1'bx && {ref(flop)}.RESET_B === 1'b1;")
        lines.append(f"  any = any | marked_{domain}[{index}];")
    lines += ["  return any;", "endfunction", f"task settle_{domain}(input logic value);"]
    for index, flop in enumerate(flops):
        lines.append(f"  if (marked_{domain}[{index}] && value) force {ref(flop)}.int_fwire_IQ = 1'b1;")
        lines.append(f"  if (marked_{domain}[{index}] && !value) force {ref(flop)}.int_fwire_IQ = 1'b0;")
    lines += ["endtask", f"task hold_{domain};"]
    for index, flop in enumerate(flops):
        lines.append(f"  if (marked_{domain}[{index}] && {ref(flop)}.int_fwire_IQ === 1'b1) force {ref(flop)}.int_fwire_IQ = 1'b1;")
        lines.append(f"  if (marked_{domain}[{index}] && {ref(flop)}.int_fwire_IQ === 1'b0) force {ref(flop)}.int_fwire_IQ = 1'b0;")
    lines += ["endtask", f"task release_{domain};"]
    for index, flop in enumerate(flops):
        lines.append(f"  if (marked_{domain}[{index}]) release {ref(flop)}.int_fwire_IQ;")
    lines.append("endtask")
    return lines


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    tails = []
    flops = {"core": [], "ring": []}
    for cell, name in INSTANCE.findall(text):
        plain = name.lstrip("\\")
        if cell == "RM_IHPSG13_1P_256x16_c2_bm_bist":
            tails.append(name)
        elif re.match(r"sg13g2_s?df", cell):
            for domain, prefix in (("core", "u_core_reset."), ("ring", "u_ring_reset.")):
                if plain.startswith(prefix):
                    flops[domain].append(name)
    if len(tails) != 1 or len(flops["core"]) < 2 or len(flops["ring"]) < 2:
        sys.exit(f"names: {len(tails)} tail memories, {len(flops['core'])} core and {len(flops['ring'])} ring "
                 f"synchronizer flops in {netlist}, not one and two or more each")

    tail = ref(tails[0])
    lines = [
        f"// Written by tests/resetrace/names.py from {netlist.split('/')[-1]}",
        f"wire probe_men = {tail}.A_MEN;",
        f"wire probe_wen = {tail}.A_WEN;",
        f"wire [7:0] probe_addr = {tail}.A_ADDR;",
        f"wire [15:0] probe_din = {tail}.A_DIN;",
    ]
    lines += domain_code("core", flops["core"]) + domain_code("ring", flops["ring"])
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"names: tail memory {tails[0]}, core synchronizer {' '.join(flops['core'])}, "
          f"ring synchronizer {' '.join(flops['ring'])}")


if __name__ == "__main__":
    main()
