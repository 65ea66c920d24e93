"""Metal-only ECO: the patched logic as spare-cell functions on the released netlist.

The released and the patched netlist are simulated on the same random values, as in eco_diff.py.
A register of the patched netlist that the released one lacks is new: the gates behind its pins
are copied until they reach a released net that z3 proves equal. A released register pin whose
logic changed is found by simulation, and by a z3 proof for every pin that a new register reaches,
since a rare event (a register read at one address) can hide a difference from every sample.

A changed pin is not rebuilt. Where a new register's output enters a gate of the patched netlist,
that gate's output with the register at 0 must be a released net N (z3 proof), and with the
register at 1 it must be N AND T or N OR T for a released net T or its complement (z3 proof).
The loads of N then move to N' = s ? (N op T) : N, and z3 proves each changed pin of the patched
netlist equal to the released pin with N replaced by N'. A change of another form stops the script.

The new functions are then mapped onto the spare mix with Yosys and ABC, with every other cell
barred, and written as a Tcl edit list for flow/scripts/eco_spare.tcl.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_diff import BUFFER, MASK, SEQUENTIAL, Cnf, Netlist, Simulator, liberty  # noqa: E402

SPARE_MIX = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
             "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_mux2_1", "sg13g2_buf_2"]
SPARE_FLOP = "sg13g2_sdfrbpq_1"


def fail(text):
    raise SystemExit(f"eco_patch: {text}")


class Proofs(Cnf):
    """Cnf with proofs under assumptions and nets overridden by a literal."""

    def equal(self, first, second, assume=()):
        miter = self.variable()
        extra = [[-miter, first, second], [-miter, -first, -second], [miter]]
        extra += [[literal] for literal in assume]
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
            clauses = self.clauses + extra
            cnf.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(["z3", "-dimacs", "-T:120", cnf.name], capture_output=True, text=True)
        finally:
            os.unlink(cnf.name)
        if "s UNSATISFIABLE" in result.stdout:
            return True
        if "s SATISFIABLE" in result.stdout:
            return False
        fail(f"z3 gave no answer: {result.stdout.strip()[:200]} {result.stderr.strip()[:200]}")

    def gate(self, kind, inputs):
        """A literal for AND or OR of the input literals."""
        out = self.variable()
        if kind == "and":
            for literal in inputs:
                self.clauses.append([-out, literal])
            self.clauses.append([out] + [-literal for literal in inputs])
        else:
            for literal in inputs:
                self.clauses.append([out, -literal])
            self.clauses.append([-out] + list(inputs))
        return out

    def mux(self, select, one, zero):
        out = self.variable()
        self.clauses += [[-select, -one, out], [-select, one, -out], [select, -zero, out], [select, zero, -out]]
        return out


LAYER_LEVELS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}


def level(layer):
    if layer not in LAYER_LEVELS:
        fail(f"unknown layer {layer}")
    return LAYER_LEVELS[layer]


def wired_above(def_file, top):
    """Pins (instance, pin) and names of the DEF's nets that hold wires or vias above the top layer."""
    text = open(def_file).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    pins = set()
    nets = set()
    for entry in re.split(r"\n\s*- ", section)[1:]:
        routing = entry.split("+ ROUTED", 1)
        if len(routing) < 2:
            continue
        highest = 0
        for word in re.findall(r"\b(Metal\d|TopMetal\d|Via\d\w*|TopVia\d\w*)\b", routing[1]):
            if word.startswith("TopVia"):
                highest = max(highest, 5 + int(word[6]))
            elif word.startswith("Via"):
                highest = max(highest, int(word[3]) + 1)
            else:
                highest = max(highest, LAYER_LEVELS[word])
        if highest > top:
            nets.add(entry.split()[0])
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0]):
                pins.add((instance.replace("\\", ""), pin))
    return pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("database_cells", help="instance names that the routed database holds, one a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=tempfile.gettempdir())
    parser.add_argument("--def", dest="released_def", required=True, help="the released routed DEF")
    parser.add_argument("--top-layer", default="Metal3", help="the highest layer that the change may route on")
    parser.add_argument("--high-nets", required=True, help="written: the released nets routed above the top layer")
    args = parser.parse_args()

    # Nets with released wiring above the change's top layer
    # Rerouting such a net would remake the upper masks, so the change neither taps nor moves one.
    high_pins, high_nets = wired_above(args.released_def, level(args.top_layer))
    with open(args.high_nets, "w") as listing:
        listing.write("\n".join(sorted(high_nets)) + "\n")

    cells = liberty(args.liberty)
    old = Netlist(args.released, cells)
    new = Netlist(args.patched, cells)
    in_database = set(line.strip().replace("\\", "") for line in open(args.database_cells) if line.strip())
    simulator = Simulator(args.seed)
    old_values = simulator.run(old)
    new_values = simulator.run(new)
    cnf = Proofs()
    counts = defaultdict(int)

    # Released nets by value, driven by a cell that the database holds
    by_value = defaultdict(list)
    all_by_value = defaultdict(list)
    old_net_of = {}
    for net, (name, pin) in sorted(old.driver.items()):
        old_net_of[(name, pin)] = net
        master = old.cells[name][0]
        if BUFFER.match(master) or master.startswith("sg13g2_tie") or name not in in_database:
            continue
        if (name, pin) in high_pins:
            all_by_value[old_values[net]].append((name, pin))
            continue
        by_value[old_values[net]].append((name, pin))

    def proved_equal(new_net, old_net, invert=False, assume=()):
        first = cnf.net(new, "new", new_net)
        second = cnf.net(old, "old", old_net)
        result = cnf.equal(first, -second if invert else second, assume)
        counts["proved" if result else "refuted"] += 1
        return result

    # New and removed registers
    added = sorted(n for n, (m, _) in new.cells.items() if SEQUENTIAL.match(m) and n not in old.cells)
    removed = sorted(n for n, (m, _) in old.cells.items() if SEQUENTIAL.match(m) and n not in new.cells)
    if removed:
        fail(f"registers removed: {' '.join(removed)}")
    if not added:
        fail("no register added; this stage maps sticky bits and their reads")
    for port in sorted(new.outputs):
        if new_values[port] != old_values[port]:
            fail(f"output port {port} changed")

    def through_buffers(net):
        while net in new.driver and BUFFER.match(new.cells[new.driver[net][0]][0]):
            net = new.cells[new.driver[net][0]][1]["A"]
        return net

    # Loads of each net in the patched netlist
    loads = defaultdict(list)
    for name, (master, connections) in new.cells.items():
        for pin, net in new.input_pins(name).items():
            loads[net].append((name, pin))

    # Nets that a new register reaches through logic, and the gates where its output enters
    new_outputs = {}
    for name in added:
        for pin, net in new.cells[name][1].items():
            if new.direction(new.cells[name][0], pin) == "output":
                new_outputs[net] = name
    reached = set()
    entry_gates = defaultdict(set)
    queue = list(new_outputs)
    while queue:
        net = queue.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in loads[net]:
            master, connections = new.cells[name]
            if SEQUENTIAL.match(master):
                continue
            if BUFFER.match(master):
                queue.append(connections["X"])
                continue
            if through_buffers(net) in new_outputs:
                entry_gates[through_buffers(net)].add(name)
            for out_pin, out_net in connections.items():
                if new.direction(master, out_pin) == "output":
                    queue.append(out_net)

    # Released register pins whose logic changed
    changed = []
    for name, (master, connections) in sorted(new.cells.items()):
        if not SEQUENTIAL.match(master) or name in added:
            continue
        old_inputs = old.input_pins(name)
        for pin, net in sorted(new.input_pins(name).items()):
            if new_values[net] != old_values[old_inputs[pin]]:
                changed.append((name, pin, net))
            elif net in reached and not proved_equal(net, old_inputs[pin]):
                changed.append((name, pin, net))

    # Gates copied for the new registers' pins
    gates = {}
    order = []

    def released_source(net):
        value = new_values[net]
        for name, pin in by_value.get(value, [])[:4]:
            if proved_equal(net, old_net_of[(name, pin)]):
                return ("pin", name, pin, False)
        for name, pin in by_value.get(~value & MASK, [])[:4]:
            if proved_equal(net, old_net_of[(name, pin)], invert=True):
                return ("pin", name, pin, True)
        return None

    def source(net):
        constant = re.fullmatch(r"1'[bh]([01])", net)
        if constant:
            return f"const {constant.group(1)}"
        if net in new.inputs:
            return f"port {{{net}}}"
        name, pin = new.driver[net]
        master = new.cells[name][0]
        if master.startswith("sg13g2_tie"):
            return "const 1" if new_values[net] == MASK else "const 0"
        if SEQUENTIAL.match(master):
            if name in added:
                return f"new {{{name}}} {pin}"
            if name not in in_database:
                fail(f"{name} is not in the database")
            return f"pin {{{name}}} {pin}"
        if BUFFER.match(master):
            return source(new.cells[name][1]["A"])
        if net not in reached:
            found = released_source(net)
            if found:
                _, old_name, old_pin, invert = found
                text = f"pin {{{old_name}}} {old_pin}"
                if invert:
                    inverter = re.sub(r"\W", "_", f"{args.prefix}inv_{old_name}_{old_pin}")
                    if inverter not in gates:
                        gates[inverter] = ("sg13g2_inv_1", "Y", {"A": text})
                        order.append(inverter)
                    return f"net {{{inverter}}}"
                return text
        copy = f"{args.prefix}{name}"
        if copy not in gates:
            gates[copy] = None
            inputs = {p: source(n) for p, n in new.input_pins(name).items()}
            gates[copy] = (master, pin, inputs)
            order.append(copy)
        return f"net {{{copy}}}"

    registers = []
    for name in added:
        master = new.cells[name][0]
        if master not in ("sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"):
            fail(f"{name}: no spare flop for {master}")
        pins = {pin: source(net) for pin, net in sorted(new.input_pins(name).items())}
        registers.append((name, pins))

    # Changed pins: a patch where each new register's output enters the logic
    patches = []
    for register_net, register in new_outputs.items():
        state = cnf.source(("seq", register, new.driver[register_net][1]))
        for gate in sorted(entry_gates[register_net]):
            master, connections = new.cells[gate]
            outputs = [(p, n) for p, n in connections.items() if new.direction(master, p) == "output"]
            if len(outputs) != 1:
                fail(f"{gate} has {len(outputs)} outputs")
            output_pin, output_net = outputs[0]
            function = cells[master]["func"][output_pin]
            inputs = new.input_pins(gate)
            register_pins = [p for p, n in inputs.items() if through_buffers(n) == register_net]

            def cofactor(value):
                bits = {p: new_values[n] for p, n in inputs.items()}
                for p in register_pins:
                    bits[p] = MASK if value else 0
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                return eval(text, {}, {"v": bits}) & MASK

            zero = cofactor(0)
            one = cofactor(1)
            base = None
            for name, pin in by_value.get(zero, [])[:6] + all_by_value.get(zero, [])[:6]:
                if proved_equal(output_net, old_net_of[(name, pin)], assume=[-state]):
                    base = (name, pin)
                    break
            if base is None:
                continue
            base_net = old_net_of[base]
            base_value = old_values[base_net]
            term = None
            for pin, net in sorted(inputs.items()):
                if pin in register_pins:
                    continue
                found = released_source(net)
                if not found:
                    continue
                _, name, tpin, invert = found
                term_value = old_values[old_net_of[(name, tpin)]]
                for kind in ("and", "or"):
                    for negate in (False, True):
                        value = (~term_value & MASK) if negate != invert else term_value
                        joined = base_value & value if kind == "and" else base_value | value
                        if joined != one:
                            continue
                        first = cnf.net(new, "new", output_net)
                        base_literal = cnf.net(old, "old", base_net)
                        term_literal = cnf.net(old, "old", old_net_of[(name, tpin)])
                        if negate != invert:
                            term_literal = -term_literal
                        joined_literal = cnf.gate(kind, [base_literal, term_literal])
                        if cnf.equal(first, joined_literal, assume=[state]):
                            counts["proved"] += 1
                            term = (kind, name, tpin, negate != invert)
                            break
                        counts["refuted"] += 1
                    if term:
                        break
                if term:
                    break
            if term is None:
                fail(f"{gate}: the new register enters in a form that this stage does not map")
            patches.append({"gate": gate, "register": register, "base": base, "term": term,
                            "state": state})

    # Whole proof
    # The loads of a patched net all move to the new net, so every register pin that the net
    # reaches in the released netlist must equal the patched netlist's: the changed pins, and the
    # pins that must not change.
    old_loads = defaultdict(list)
    for name, (master, connections) in old.cells.items():
        for pin, net in old.input_pins(name).items():
            old_loads[net].append((name, pin))

    def reached_pins(net):
        pins = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in old_loads[current]:
                master, connections = old.cells[name]
                if SEQUENTIAL.match(master):
                    if name in new.cells and not master.startswith("RM_"):
                        pins.append((name, pin))
                    elif master.startswith("RM_"):
                        pins.append((name, pin))
                    continue
                for out_pin, out_net in connections.items():
                    if old.direction(master, out_pin) == "output":
                        queue.append(out_net)
        return pins

    attempts = [0]

    def holds(candidates):
        """Proves every register pin behind the patched nets; the candidates are (base, term, state)."""
        attempts[0] += 1
        tag = f"patched{attempts[0]}"
        for base, term, state in candidates:
            kind, name, tpin, negate = term
            base_literal = cnf.net(old, "old", old_net_of[base])
            term_literal = cnf.net(old, "old", old_net_of[(name, tpin)])
            if negate:
                term_literal = -term_literal
            joined = cnf.gate(kind, [base_literal, term_literal])
            cnf.nets[(tag, old_net_of[base])] = cnf.mux(state, joined, base_literal)
        pins = set((name, pin) for name, pin, _ in changed)
        for base, _, _ in candidates:
            pins.update(reached_pins(old_net_of[base]))
        for name, pin in sorted(pins):
            new_net = new.input_pins(name)[pin]
            first = cnf.net(new, "new", new_net)
            second = cnf.net(old, tag, old.input_pins(name)[pin])
            if not cnf.equal(first, second):
                return False
            counts["proved"] += 1
        return len(pins)

    # Each patch moves down the released cone, one single-load gate at a time, until its net is
    # routed low enough and the whole proof holds.
    def downstream(base):
        net = old_net_of[base]
        while True:
            yield base
            if len(old_loads[net]) != 1:
                return
            name, _ = old_loads[net][0]
            master, connections = old.cells[name]
            if SEQUENTIAL.match(master) or BUFFER.match(master):
                return
            outputs = [(p, n) for p, n in connections.items() if old.direction(master, p) == "output"]
            if len(outputs) != 1 or name not in in_database:
                return
            base = (name, outputs[0][0])
            net = outputs[0][1]

    placed = []
    for patch in patches:
        kind, name, tpin, negate = patch["term"]
        chosen = None
        for base in downstream(patch["base"]):
            if base in high_pins:
                continue
            for form in [(kind, negate)] + [(k, n) for k in ("and", "or") for n in (False, True) if (k, n) != (kind, negate)]:
                candidate = (base, (form[0], name, tpin, form[1]), patch["state"])
                if holds(placed + [candidate]):
                    chosen = candidate
                    break
            if chosen:
                break
        if chosen is None:
            fail(f"{patch['gate']}: no net from {patch['base'][0]}/{patch['base'][1]} to the changed pins is "
                 f"routed at or below {args.top_layer} with a patch that the proofs accept")
        placed.append(chosen)
        patch["base"], patch["term"] = chosen[0], chosen[1]
    if changed and not patches:
        fail(f"changed pins without a patch: {changed}")
    proved_pins = holds(placed) if placed else 0

    # Mapping onto the spare mix
    # Copied gates of the mix are taken as they are, at the spare size. The rest and every patch
    # function go through ABC with every other cell barred.
    def family(master):
        return re.sub(r"_\d+$", "", master)

    mix = {family(m): m for m in SPARE_MIX}
    mapped = []
    to_map = []
    for name in order:
        master, output, inputs = gates[name]
        if family(master) in mix:
            mapped.append((name, mix[family(master)], output, inputs))
        else:
            to_map.append((name, master, output, inputs))
    rewires = []
    for index, patch in enumerate(patches):
        kind, name, tpin, negate = patch["term"]
        base_text = f"pin {{{patch['base'][0]}}} {patch['base'][1]}"
        term_text = f"pin {{{name}}} {tpin}"
        register_text = f"new {{{patch['register']}}} Q"
        net = f"{args.prefix}patch_{index}"
        to_map.append((net, "patch", (kind, negate), {"N": base_text, "T": term_text, "S": register_text}))
        rewires.append((base_text, f"net {{{net}}}"))

    if to_map:
        mapped += map_to_mix(to_map, cells, args)

    out = sys.stdout
    out.write("# Generated by flow/scripts/eco_patch.py from the released and the patched netlist, do not edit\n")
    out.write(f"# {len(registers)} registers added, {len(changed)} register pins changed, "
              f"{len(patches)} patch points, {len(mapped)} spare gates\n\n")
    out.write("# Registers added, each on a spare flop\n")
    for name, pins in registers:
        text = " ".join(f"{pin} {{{src}}}" for pin, src in sorted(pins.items()))
        out.write(f"eco_spare_register {{{name}}} {{{text}}}\n")
    out.write("\n# Spare gates, each after the gates that drive it\n")
    for name, master, output, inputs in mapped:
        text = " ".join(f"{pin} {{{src}}}" for pin, src in sorted(inputs.items()))
        out.write(f"eco_spare_gate {{{name}}} {master} {output} {{{text}}}\n")
    out.write("\n# Released nets whose loads move to a patched net\n")
    for base, target in rewires:
        out.write(f"eco_rewire {{{base}}} {{{target}}}\n")
    out.write("\n# Register pins whose logic changed\n")
    for name, pin, _ in changed:
        out.write(f"# {name}/{pin}\n")

    sys.stderr.write(f"eco_patch: {len(registers)} registers added, {len(changed)} register pins changed, "
                     f"{len(patches)} patch points ({proved_pins} register pins behind them proved), "
                     f"{len(mapped)} spare gates; {counts['proved']} proofs held, {counts['refuted']} candidates refuted; "
                     f"{len(high_nets)} released nets routed above {args.top_layer} left alone\n")


def map_to_mix(functions, cells, args):
    """Maps gate functions onto the spare mix with Yosys and ABC; returns spare gates."""
    lines = ["module eco_patch_logic ("]
    inputs = {}
    outputs = []
    body = []

    def wire(text):
        if text.startswith("net "):
            return "n_" + re.sub(r"\W", "_", text.split("{")[1].split("}")[0])
        if text.startswith("const "):
            return "1'b" + text.split()[1]
        key = re.sub(r"\W", "_", text)
        inputs[key] = text
        return "i_" + key

    for name, master, output, pins in functions:
        target = "n_" + re.sub(r"\W", "_", name)
        outputs.append((target, name))
        if master == "patch":
            kind, negate = output
            term = ("~" if negate else "") + wire(pins["T"])
            joined = f"({wire(pins['N'])} {'&' if kind == 'and' else '|'} {term})"
            body.append(f"  assign {target} = {wire(pins['S'])} ? {joined} : {wire(pins['N'])};")
        else:
            function = cells[master]["func"][output]
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: wire(pins[m.group(1)]), text)
            body.append(f"  assign {target} = {text};")
    ports = [f"  input {'i_' + k}" for k in sorted(inputs)] + [f"  output {t}" for t, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines += body
    lines.append("endmodule")
    work = tempfile.mkdtemp(dir=args.work, prefix="eco_patch_")
    source_file = os.path.join(work, "patch.v")
    open(source_file, "w").write("\n".join(lines) + "\n")
    library = args.liberty[0]
    barred = [c for c in cells if c.startswith("sg13g2_") and c not in SPARE_MIX]
    script = (f"read_verilog {source_file}; synth -flatten -top eco_patch_logic; "
              f"abc -liberty {library} " + " ".join(f"-dont_use {c}" for c in barred) +
              f"; opt_clean; stat; write_verilog -noattr {work}/mapped.v")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not map the patch logic: {result.stderr.strip()[-400:]}")
    text = open(f"{work}/mapped.v").read()
    if re.search(r"^\s*assign\s+\S+\s*=\s*(?!\S+\s*;)", text, re.M):
        fail(f"the mapped patch logic holds expressions: {work}/mapped.v")
    aliases = {}
    for target, source_name in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[target.lstrip("\\")] = source_name.lstrip("\\")
    gates = []
    names = {t: n for t, n in outputs}

    def source(net):
        net = aliases.get(net, net)
        if net in names:
            return f"net {{{names[net]}}}"
        if net.startswith("i_"):
            return inputs[net[2:]]
        if re.fullmatch(r"1'[bh]([01])", net):
            return f"const {net[-1]}"
        return f"net {{{args.prefix}map_{net.strip('_')}}}"

    driven = {}
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master not in SPARE_MIX:
            fail(f"ABC used {master}, which is no spare")
        connections = dict((p, n.strip().lstrip("\\")) for p, n in re.findall(r"\.(\w+)\(([^)]*)\)", pins))
        output = [p for p in connections if cells[master]["dir"].get(p) == "output"][0]
        driven[connections[output]] = len(gates)
        gates.append([master, output, connections])
    # outputs of the mapped module name the function they give
    result_gates = []
    for master, output, connections in gates:
        net = connections[output]
        owner = [t for t, a in aliases.items() if a == net and t in names]
        name = names[owner[0]] if owner else (names[net] if net in names else f"{args.prefix}map_{net.strip('_')}")
        pins = {p: source(n) for p, n in connections.items() if p != output}
        result_gates.append((name, master, output, pins))
    for target, name in outputs:
        if aliases.get(target, target) not in driven and target not in driven:
            fail(f"{name}: ABC left the function without a gate (a constant or a wire)")
    return result_gates


if __name__ == "__main__":
    main()
