#!/usr/bin/env python3
"""Load activity of the register groups in the sustained workload.

Reads the registers of the RTL from Yosys's JSON (every flip-flop cell and
memory, with the file that describes it and its instance path) and the value
changes of the workload's RTL simulation (VCD of the whole design), and writes
an RST table: for each register group, its flip-flops and the fraction of clk
cycles in which at least one of them takes a new value. A register that loads
the value it already holds is not counted, so a fraction is a lower bound of
the group's load enable. Registers on ring_clk are counted against clk cycles
too and are marked.

usage: activity.py RTL_JSON VCD OUT_RST [--run TEXT]
"""

import argparse
import collections
import json
import re
import sys

# Register groups: the module's source file decides the group; the rest of the
# name the register.
MODULE_GROUPS = {
    "mps_codegen.sv": "code generators",
    "mps_lane.sv": "lane array",
    "mps_lane_array.sv": "lane array",
    "mps_report.sv": "report, capture and sequencer",
    "mps_capture.sv": "report, capture and sequencer",
    "mps_seq.sv": "report, capture and sequencer",
    "mps_sram_512x64.sv": "SRAM read registers",
    "mps_sram_512x32.sv": "SRAM read registers",
    "mps_sram_256x16.sv": "SRAM read registers",
    "mps_ring_node.sv": "ring node",
    "mps_ring_crossing.sv": "ring node",
    "mps_sync.sv": "ring node",
    "mps_power.sv": "power, cancel, settings and replay",
    "mps_cancel.sv": "power, cancel, settings and replay",
    "mps_regs.sv": "power, cancel, settings and replay",
    "mps_replay.sv": "power, cancel, settings and replay",
    "mps_reset_sync.sv": "reset synchronizers",
}
GROUP_ORDER = [
    "code generators", "lane array", "report, capture and sequencer", "SRAM read registers",
    "ring node", "power, cancel, settings and replay", "reset synchronizers",
]
RING_FILES = {"mps_ring_node.sv"}


def fail(message):
    print(f"activity: {message}", file=sys.stderr)
    sys.exit(1)


def registers(json_path):
    """Each register: (instance path of the register, source file, flops)."""
    design = json.load(open(json_path))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{json_path} holds {len(tops)} top modules, not one")
    top = tops[0]
    found = collections.OrderedDict()
    for name, cell in top["cells"].items():
        kind = cell["type"]
        src = cell.get("attributes", {}).get("src", "")
        source = src.split(":")[0].split("/")[-1]
        if kind.startswith("$mem"):
            path = cell["parameters"]["MEMID"].lstrip("\\")
            flops = int(cell["parameters"]["WIDTH"], 2) * int(cell["parameters"]["SIZE"], 2)
        elif "dff" in kind or "dlatch" in kind:
            if not name.startswith("$driver$"):
                fail(f"register cell {name} has no driver name to give its path")
            path = name[len("$driver$"):]
            flops = len(cell["connections"]["Q"])
        else:
            continue
        if source not in MODULE_GROUPS:
            fail(f"register {path} comes from {src!r}, which no group names")
        key = (path, source)
        found[key] = found.get(key, 0) + flops
    return found


def read_header(stream):
    """VCD variables below the design's scope: full name -> id code."""
    scope = []
    names = {}
    for raw in stream:
        line = raw.decode(errors="replace").strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            parts = line.split()
            code, name = parts[3], parts[4]
            names[".".join(scope + [name])] = code
        elif line.startswith("$enddefinitions"):
            return names
    fail("the VCD has no end of definitions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_json")
    parser.add_argument("vcd")
    parser.add_argument("out")
    parser.add_argument("--run", default="")
    parser.add_argument("--dut", default="activity_top.tb.dut")
    args = parser.parse_args()

    regs = registers(args.rtl_json)
    stream = open(args.vcd, "rb")
    names = read_header(stream)
    prefix = args.dut + "."
    clock = names.get(prefix + "clk")
    if clock is None:
        fail(f"the VCD has no {prefix}clk")

    # Each register's VCD variables: its path, shortened field by field until it names one,
    # or the elements of a memory
    codes = {}
    declared = {}
    for (path, source), flops in regs.items():
        found = []
        probe = path
        while probe:
            if prefix + probe in names:
                found = [names[prefix + probe]]
                break
            elements = [c for n, c in names.items() if n.startswith(prefix + probe + "[")
                        and re.fullmatch(r"\[\d+\]", n[len(prefix + probe):])]
            if elements:
                found = elements
                break
            cut = max(probe.rfind("."), probe.rfind("["))
            probe = probe[:cut] if cut > 0 else ""
        if not found:
            fail(f"register {path} has no variable in the VCD")
        codes[(path, source)] = found
        declared[(path, source)] = probe

    # Clock gates: each instance of mps_clock_gate, by its gclk output
    gates = {}
    for name, code in names.items():
        if name.startswith(prefix) and name.endswith(".gclk"):
            scope = name[:-len(".gclk")]
            if scope + ".test_enable" in names and scope + ".enable" in names:
                gates[scope[len(prefix):]] = code
    gate_edges = collections.Counter()
    gate_values = {}

    watched = collections.defaultdict(list)
    for key, found in codes.items():
        for code in found:
            watched[code].append(key)

    # Value changes: a change at a rising clk edge's time, or after it, counts for that edge
    gate_codes = set(gates.values())
    changed = collections.defaultdict(set)
    edges = 0
    clock_value = None
    time = 0
    started = False
    for raw in stream:
        if not raw or raw[0] in (36,):   # '$'
            continue
        first = raw[0]
        if first == 35:                 # '#'
            time = int(raw[1:])
            started = True
            continue
        if first in (98, 66, 114, 82):  # 'b', 'B', 'r', 'R'
            value, code = raw.split()
            value = value[1:]
        else:
            line = raw.strip()
            if not line:
                continue
            value, code = line[:1], line[1:]
        code = code.decode()
        if code == clock:
            if clock_value == b"0" and value == b"1":
                edges += 1
            clock_value = value
            continue
        if edges == 0 or not started:
            continue
        if code in gate_codes:
            if gate_values.get(code) == b"0" and value == b"1":
                gate_edges[code] += 1
            gate_values[code] = value
        if code in watched:
            for key in watched[code]:
                changed[key].add(edges)
    if edges == 0:
        fail("clk never rose in the VCD")

    groups = collections.OrderedDict((g, [0, set(), []]) for g in GROUP_ORDER)
    for (path, source), flops in regs.items():
        group = groups[MODULE_GROUPS[source]]
        group[0] += flops
        group[1] |= changed[(path, source)]
        group[2].append((path, source, flops, len(changed[(path, source)])))

    out = []
    out.append(f".. Generated by flow/activity/activity.py{(' from ' + args.run) if args.run else ''}; do not edit.")
    out.append("")
    out.append(f"RTL simulation of the sustained workload: {edges:,} rising edges of clk.")
    out.append("")
    out.append(".. list-table:: Register groups: flip-flops and the fraction of clk cycles in which any of them takes a new value")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - group")
    out.append("     - flip-flops")
    out.append("     - cycles with a new value")
    for name, (flops, cycles, _) in groups.items():
        out.append(f"   * - {name}")
        out.append(f"     - {flops:,}")
        out.append(f"     - {100.0 * len(cycles) / edges:.2f}%")
    out.append("")
    out.append(".. list-table:: Registers of 16 flip-flops or more: fraction of clk cycles in which the register takes a new value")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - group")
    out.append("     - register")
    out.append("     - flip-flops")
    out.append("     - cycles with a new value")
    for name, (_, _, members) in groups.items():
        merged = collections.OrderedDict()
        for path, source, flops, count in members:
            # One row per declared register: struct fields and array elements merged
            base = declared[(path, source)]
            row = merged.setdefault(base, [0, set(), source])
            row[0] += flops
            row[1] |= changed[(path, source)]
        for base, (flops, cycles, source) in merged.items():
            if flops < 16:
                continue
            ring = " (ring_clk)" if source in RING_FILES and base.startswith("u_ring.") and "u_crossing" not in base else ""
            out.append(f"   * - {name}")
            out.append(f"     - ``{base}``{ring}")
            out.append(f"     - {flops:,}")
            out.append(f"     - {100.0 * len(cycles) / edges:.2f}%")
    out.append("")
    out.append(".. list-table:: Clock gates: fraction of clk cycles in which the gate passes an edge")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - gate")
    out.append("     - cycles with an edge")
    for scope in sorted(gates):
        out.append(f"   * - ``{scope}``")
        out.append(f"     - {100.0 * gate_edges[gates[scope]] / edges:.2f}%")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"activity: {len(regs)} registers, {sum(regs.values()):,} flip-flops, {edges:,} clk edges -> {args.out}")


if __name__ == "__main__":
    main()
