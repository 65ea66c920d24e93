"""Functional ECO: the gates that the patched netlist needs beyond what the released database holds.

Both netlists are simulated together on the same random values at every register, clock gate and
macro output and at every input port, with words of several densities so that wide ANDs and
compares see both values. A register pin of the patched netlist whose value differs from the same
pin's value in the released netlist is changed, and so is every pin of an added register. The
gates behind a changed pin are copied from the patched netlist until they reach a net whose value
some net of the released netlist already has (or its complement, through a new inverter), driven
by a cell that the routed database still holds. Simulation only proposes such a match: a rare
event, such as a wide compare, can hide a difference from every sample, so each match is taken
only once z3 proves the two nets' logic equal over the shared registers and ports.

Writes a Tcl edit list for flow/scripts/eco_edit.tcl and a summary on stderr.
"""

import argparse
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(sg13g2_(sdfrbp|dfrbp|dllr|dlh|slgcp|lgcp)\w*|RM_\w+)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")

# Simulation words of 64 samples. The AND or OR of n random words has a one-probability of
# 2^-n or 1 - 2^-n. Each word of a bus (a register array, a macro pin or a port) draws one of
# these densities, so that wide ANDs and compares of one bus take both values in some words
# while another bus sits at a density of its own.
DENSITIES = [(1, "and"), (1, "and"), (3, "or"), (3, "and"), (6, "or"), (6, "and")]
WORDS = 96
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"dir": {}, "func": {}}
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                cells[cell]["dir"][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell and pin:
                cells[cell]["func"][pin] = match.group(1)
    return cells


def python_function(expression):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text, expression, "eval")


class Netlist:
    """One flat structural Verilog module as written by Yosys."""

    def __init__(self, path, cells):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        if re.search(r"^\s*assign\s", body, re.M):
            raise SystemExit(f"{path}: assign statements are not handled")
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.lib = cells
        self.cells = {}
        self.driver = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in cells:
                raise SystemExit(f"{path}: no Liberty for {master}")
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
                net = net.strip()
                if net.startswith("{"):
                    bits = [n.strip().lstrip("\\").strip() for n in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif pin in cells[master]["dir"]:
                    connections[pin] = net.lstrip("\\").strip()
                else:
                    connections[f"{pin}[0]"] = net.lstrip("\\").strip()
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)

    def direction(self, master, pin):
        directions = self.lib[master]["dir"]
        found = directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin)))
        if found is None:
            raise SystemExit(f"{master} has no pin {pin}")
        return found

    def input_pins(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if self.direction(master, pin) != "output"}


class Simulator:
    """Values of every net, from random values at the sources that both netlists share."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.sources = {}
        self.densities = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            bus = re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", " ".join(key[1:])))
            if bus not in self.densities:
                self.densities[bus] = [self.random.choice(DENSITIES) for _ in range(WORDS)]
            value = 0
            for ones, combine in self.densities[bus]:
                word = self.random.getrandbits(64)
                for _ in range(ones - 1):
                    other = self.random.getrandbits(64)
                    word = word & other if combine == "and" else word | other
                value = (value << 64) | word
            self.sources[key] = value
        return self.sources[key]

    def run(self, netlist):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            constant = re.fullmatch(r"1'[bh]([01])", net)
            if constant:
                result = MASK if constant.group(1) == "1" else 0
            elif net in netlist.inputs:
                result = self.source(("port", net))
            elif net not in netlist.driver:
                raise SystemExit(f"{net} has no driver")
            else:
                name, pin = netlist.driver[net]
                master = netlist.cells[name][0]
                if SEQUENTIAL.match(master):
                    result = self.source(("seq", name, pin))
                else:
                    function = netlist.lib[master]["func"].get(pin)
                    if function is None:
                        raise SystemExit(f"{master}/{pin} has no function")
                    if function.strip() in ("0", "1"):
                        values[net] = MASK if function.strip() == "1" else 0
                        return values[net]
                    if function not in self.compiled:
                        self.compiled[function] = python_function(function)
                    inputs = {p: value(n) for p, n in netlist.input_pins(name).items()}
                    result = eval(self.compiled[function], {}, {"v": inputs}) & MASK
            values[net] = result
            return result

        for net in list(netlist.driver) + sorted(netlist.inputs):
            value(net)
        return values


class Cnf:
    """Clauses of both netlists' logic over shared source variables, for proofs with z3."""

    def __init__(self):
        self.count = 0
        self.clauses = []
        self.sources = {}
        self.nets = {}
        self.tables = {}

    def variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def table(self, function, pins):
        """Rows (input values, output) of a Liberty function."""
        if (function, pins) not in self.tables:
            code = python_function(function)
            rows = []
            for values in itertools.product((0, 1), repeat=len(pins)):
                output = eval(code, {}, {"v": dict(zip(pins, values))}) & 1
                rows.append((values, output))
            self.tables[(function, pins)] = rows
        return self.tables[(function, pins)]

    def net(self, netlist, tag, net):
        if (tag, net) in self.nets:
            return self.nets[(tag, net)]
        constant = re.fullmatch(r"1'[bh]([01])", net)
        if constant:
            literal = self.variable()
            self.clauses.append([literal if constant.group(1) == "1" else -literal])
        elif net in netlist.inputs:
            literal = self.source(("port", net))
        else:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            if SEQUENTIAL.match(master):
                literal = self.source(("seq", name, pin))
            elif BUFFER.match(master):
                literal = self.net(netlist, tag, netlist.cells[name][1]["A"])
            else:
                function = netlist.lib[master]["func"][pin].strip()
                literal = self.variable()
                if function in ("0", "1"):
                    self.clauses.append([literal if function == "1" else -literal])
                else:
                    inputs = netlist.input_pins(name)
                    pins = tuple(sorted(inputs))
                    variables = [self.net(netlist, tag, inputs[p]) for p in pins]
                    for values, output in self.table(function, pins):
                        clause = [-v if bit else v for v, bit in zip(variables, values)]
                        clause.append(literal if output else -literal)
                        self.clauses.append(clause)
        self.nets[(tag, net)] = literal
        return literal

    def differ(self, first, second):
        """True unless z3 proves the two literals equal; an undecided proof counts as different."""
        miter = self.variable()
        extra = [[-miter, first, second], [-miter, -first, -second], [miter]]
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
            clauses = self.clauses + extra
            cnf.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(["z3", "-dimacs", "-T:60", cnf.name], capture_output=True, text=True)
        finally:
            os.unlink(cnf.name)
        return "s UNSATISFIABLE" not in result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("database_cells", help="instance names that the routed database holds, one a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = liberty(args.liberty)
    old = Netlist(args.released, cells)
    new = Netlist(args.patched, cells)
    in_database = set(line.strip().replace("\\", "") for line in open(args.database_cells) if line.strip())
    simulator = Simulator(args.seed)
    old_values = simulator.run(old)
    new_values = simulator.run(new)

    # Released nets by value, driven by a cell that the database holds
    by_value = defaultdict(list)
    for net, (name, pin) in sorted(old.driver.items()):
        master = old.cells[name][0]
        if BUFFER.match(master) or master.startswith("sg13g2_tie") or name not in in_database:
            continue
        by_value[old_values[net]].append(f"pin {{{name}}} {pin}")

    # Pins whose value changed, and added registers
    changed = []
    added = []
    for name, (master, connections) in sorted(new.cells.items()):
        if not SEQUENTIAL.match(master):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        if old.cells[name][0] != master:
            raise SystemExit(f"{name} is {old.cells[name][0]} in the released netlist and {master} in the patched one")
        old_inputs = old.input_pins(name)
        for pin, net in sorted(new.input_pins(name).items()):
            if new_values[net] != old_values[old_inputs[pin]]:
                changed.append((name, pin, net))
    for port in sorted(new.outputs):
        if new_values[port] != old_values[port]:
            raise SystemExit(f"output port {port} changed, which this script does not handle")
    removed = sorted(n for n, (m, _) in old.cells.items() if SEQUENTIAL.match(m) and n not in new.cells)
    if removed:
        raise SystemExit(f"registers removed: {' '.join(removed)}")

    # Gates behind the changed pins
    # A net is taken from the released design only where z3 proves it equal to the released
    # net (or to its complement) that has the same simulated value; otherwise its gate is copied.
    gates = {}
    order = []
    inverters = {}
    cnf = Cnf()
    proofs = {"proved": 0, "refuted": 0}

    def proved(net, old_net, invert):
        first = cnf.net(new, "new", net)
        second = cnf.net(old, "old", old_net)
        if cnf.differ(first, -second if invert else second):
            proofs["refuted"] += 1
            return False
        proofs["proved"] += 1
        return True

    old_net_of = {}
    for net, (name, pin) in old.driver.items():
        old_net_of[(name, pin)] = net

    def source(net):
        value = new_values[net]
        constant = re.fullmatch(r"1'[bh]([01])", net)
        if constant:
            return f"const {constant.group(1)}"
        if net in new.driver and new.cells[new.driver[net][0]][0].startswith("sg13g2_tie"):
            return "const 1" if value == MASK else "const 0"
        if net in new.inputs:
            return f"port {{{net}}}"
        if SEQUENTIAL.match(new.cells[new.driver[net][0]][0]) and new.driver[net][0] in old.cells:
            name, pin = new.driver[net]
            if name not in in_database:
                raise SystemExit(f"{name} is not in the database")
            return f"pin {{{name}}} {pin}"
        def old_net(source_text):
            name = source_text.split("{")[1].split("}")[0]
            return old_net_of[(name, source_text.split()[-1])]

        for candidate in by_value.get(value, [])[:4]:
            if proved(net, old_net(candidate), False):
                return candidate
        complement = ~value & MASK
        found = None
        for candidate in by_value.get(complement, [])[:4]:
            if proved(net, old_net(candidate), True):
                found = candidate
                break
        if found:
            if complement not in inverters:
                name = f"{args.prefix}inv_{len(inverters)}"
                inverters[complement] = name
                gates[name] = ("sg13g2_inv_1", "Y", {"A": found})
                order.append(name)
            return f"net {{{inverters[complement]}}}"
        name, pin = new.driver[net]
        master = new.cells[name][0]
        if BUFFER.match(master):
            return source(new.cells[name][1]["A"])
        if SEQUENTIAL.match(master):
            if name not in added:
                raise SystemExit(f"{name}/{pin} has no source in the database")
            return f"pin {{{name}}} {pin}"
        copy = f"{args.prefix}{name}"
        if copy not in gates:
            gates[copy] = None
            inputs = {p: source(n) for p, n in new.input_pins(name).items()}
            gates[copy] = (master, pin, inputs)
            order.append(copy)
        return f"net {{{copy}}}"

    edits_changed = [(name, pin, source(net)) for name, pin, net in changed]
    edits_added = [(name, new.cells[name][0], {p: source(n) for p, n in new.input_pins(name).items()})
                   for name in added]

    out = sys.stdout
    out.write("# Generated by flow/scripts/eco_diff.py from the released and the patched netlist, do not edit\n")
    out.write(f"# {len(added)} registers added, {len(changed)} register pins changed, {len(order)} gates added\n\n")
    out.write("# Registers added\n")
    for name, master, inputs in edits_added:
        pins = " ".join(f"{pin} {{{src}}}" for pin, src in sorted(inputs.items()))
        out.write(f"eco_register {{{name}}} {master} {{{pins}}}\n")
    out.write("\n# Gates, each after the gates that drive it\n")
    for name in order:
        master, output, inputs = gates[name]
        pins = " ".join(f"{pin} {{{src}}}" for pin, src in sorted(inputs.items()))
        out.write(f"eco_gate {{{name}}} {master} {output} {{{pins}}}\n")
    out.write("\n# Register pins whose function changed\n")
    for name, pin, src in edits_changed:
        out.write(f"eco_reconnect {{{name}}} {pin} {{{src}}}\n")

    sys.stderr.write(f"eco_diff: {len(added)} registers added, {len(changed)} register pins changed, "
                     f"{len(order)} gates added; {proofs['proved']} released nets proved equal, "
                     f"{proofs['refuted']} not\n")


if __name__ == "__main__":
    main()
