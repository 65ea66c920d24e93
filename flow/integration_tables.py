#!/usr/bin/env python3
"""Tables of the integration notes from a build's hand-off views, clock report and scan chain listing."""

import argparse
import math
import re
import sys
from pathlib import Path

# Port budgets of the specification (ns), counted from the mean register clock arrival
BUDGETS = {
    "core_input_delay": 3.9,
    "core_output_delay": 3.5,
    "ring_input_delay": 16.0,
    "ring_output_delay": 16.0,
}
MIN_DELAY = 0.0
SETUP_UNCERTAINTY = 0.26
HOLD_UNCERTAINTY = 0.05
PERIODS = {
    "func": {"clk": 8.68, "ring_clk": 40.0},
    "shift": {"clk": 40.0, "ring_clk": 40.0},
}
TEST_LEVEL = {"func": 0, "shift": 1}
INSERTION_LIMIT = 2.7
SKEW_LIMIT = 0.6
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
CORNERS = ["slow", "fast"]
CLOCK_DRIVER = "sg13g2_buf_8"

PORTS = {
    "clk": 1, "rst_n": 1,
    "smp_data": 64, "smp_valid": 1, "smp_sos": 1, "smp_sof": 1,
    "rpt_data": 48, "rpt_valid": 1, "rpt_ready": 1,
    "ring_clk": 1, "ring_rst_n": 1,
    "ring_in_data": 8, "ring_in_frame": 1, "ring_out_data": 8, "ring_out_frame": 1,
    "test_mode": 1, "scan_en": 1, "scan_in": 9, "scan_out": 9,
}

# Timed ports: ports, clock, direction and budget
TIMED_GROUPS = [
    (["smp_data", "smp_valid", "smp_sos", "smp_sof"], "clk", "input", "core_input_delay"),
    (["rpt_ready"], "clk", "input", "core_input_delay"),
    (["rpt_data", "rpt_valid"], "clk", "output", "core_output_delay"),
    (["ring_in_data", "ring_in_frame"], "ring_clk", "input", "ring_input_delay"),
    (["ring_out_data", "ring_out_frame"], "ring_clk", "output", "ring_output_delay"),
]

TOLERANCE = 1e-6


class Failure(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    return path.read_text()


def bits(port):
    width = PORTS[port]
    if width == 1:
        return [port]
    return [f"{port}[{index}]" for index in range(width)]


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# Liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text, where):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0
    root = Group("root", [])
    stack = [root]

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{where}: ends inside group {stack[-1].kind}")
        token = tokens[position]
        position += 1
        return token

    while position < len(tokens):
        token = take()
        if token in ("\n", ";"):
            continue
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{where}: unbalanced closing brace")
            stack.pop()
            continue
        if token in "{}();:,":
            raise Failure(f"{where}: unexpected '{token}' in group {stack[-1].kind}")
        word = token
        mark = take()
        while mark == "\n":
            mark = take()
        if mark == ":":
            value = []
            while True:
                item = take()
                if item in (";", "\n"):
                    break
                if item == "}":
                    position -= 1
                    break
                value.append(unquote(item))
            if not value:
                raise Failure(f"{where}: attribute {word} has no value")
            stack[-1].attributes[word] = " ".join(value)
        elif mark == "(":
            args = []
            while True:
                item = take()
                if item == ")":
                    break
                if item in (",", "\n"):
                    continue
                args.append(unquote(item))
            after = take()
            while after == "\n":
                after = take()
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                if after != ";":
                    position -= 1
        else:
            raise Failure(f"{where}: cannot parse statement '{word} {mark}'")
    if len(stack) != 1:
        raise Failure(f"{where}: {len(stack) - 1} groups are not closed")
    return root


def table_values(group, name, where):
    values = []
    for table_group in group.children(name):
        entries = table_group.complex.get("values")
        if not entries:
            raise Failure(f"{where}: {name} has no values")
        for args in entries:
            for arg in args:
                for item in arg.split(","):
                    if item.strip():
                        values.append(number(item.strip(), f"{where} {name}"))
        if not values:
            raise Failure(f"{where}: {name} holds no values")
    return values


class Liberty:
    def __init__(self, path):
        self.path = path
        root = parse_liberty(read_text(path), path)
        libraries = root.children("library")
        if len(libraries) != 1:
            raise Failure(f"{path}: expected one library group, found {len(libraries)}")
        library = libraries[0]
        time_unit = library.attributes.get("time_unit")
        if time_unit != "1ns":
            raise Failure(f"{path}: time_unit is {time_unit!r}, not 1ns")
        load_unit = library.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit[0]) != 2:
            raise Failure(f"{path}: no capacitive_load_unit")
        scale, unit = load_unit[0]
        to_femtofarad = {"pf": 1000.0, "ff": 1.0}.get(unit.lower())
        if to_femtofarad is None:
            raise Failure(f"{path}: capacitive_load_unit in {unit}")
        self.femtofarad = number(scale, f"{path} capacitive_load_unit") * to_femtofarad
        cells = [cell for cell in library.children("cell") if cell.name() == "mps"]
        if len(cells) != 1:
            raise Failure(f"{path}: no cell mps")
        self.pins = {}
        self.pin_groups = {}
        widths = {}
        for kind in library.children("type"):
            widths[kind.name()] = kind
        self.collect(cells[0], widths)

    def collect(self, group, widths, bus_timing=None):
        for pin in group.children("pin"):
            self.pins.setdefault(pin.name(), []).extend((bus_timing or []) + pin.children("timing"))
            self.pin_groups[pin.name()] = pin
        for bus in group.children("bus"):
            timing = bus.children("timing")
            if timing and not bus.children("pin"):
                kind = widths.get(bus.attributes.get("bus_type", ""))
                if kind is None:
                    raise Failure(f"{self.path}: bus {bus.name()} has timing but no bus type")
                low = int(kind.attributes["bit_to"])
                high = int(kind.attributes["bit_from"])
                for index in range(min(low, high), max(low, high) + 1):
                    self.pins.setdefault(f"{bus.name()}[{index}]", []).extend(timing)
            self.collect(bus, widths, timing)

    def pin_timing(self, pin, clock, timing_type):
        if pin not in self.pins:
            raise Failure(f"{self.path}: no pin {pin}")
        found = [timing for timing in self.pins[pin]
                 if timing.attributes.get("related_pin") == clock
                 and timing.attributes.get("timing_type") == timing_type]
        if not found:
            raise Failure(f"{self.path}: pin {pin} has no {timing_type} arc from {clock}")
        return found

    def constraint(self, pin, clock, timing_type):
        values = []
        for timing in self.pin_timing(pin, clock, timing_type):
            for name in ("rise_constraint", "fall_constraint"):
                values += table_values(timing, name, f"{self.path} {pin} {timing_type}")
        if not values:
            raise Failure(f"{self.path}: {pin} {timing_type} has no constraint table")
        return values

    def clock_to_output(self, pin, clock):
        values = []
        for timing in self.pin_timing(pin, clock, "rising_edge"):
            for name in ("cell_rise", "cell_fall"):
                values += table_values(timing, name, f"{self.path} {pin} rising_edge")
        if not values:
            raise Failure(f"{self.path}: {pin} rising_edge has no delay table")
        return values

    def capacitance(self, pin):
        group = self.pin_groups.get(pin)
        if group is None or "capacitance" not in group.attributes:
            raise Failure(f"{self.path}: pin {pin} has no capacitance")
        return number(group.attributes["capacitance"], f"{self.path} {pin} capacitance") * self.femtofarad


# LEF reader

class Shape:
    def __init__(self, layer, box):
        self.layer = layer
        self.x0, self.y0, self.x1, self.y1 = box


class LefPin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []


def read_lef(path):
    tokens = []
    for line in read_text(path).split("\n"):
        line = line.split("#", 1)[0]
        tokens += line.replace(";", " ; ").split()

    macro = None
    size = None
    pins = {}
    obstructions = []
    index = 0

    def words_to_semicolon(start):
        end = start
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise Failure(f"{path}: '{' '.join(tokens[start:start + 4])}' has no ';'")
        return tokens[start:end], end + 1

    def read_shapes(start, owner):
        layer = None
        found = []
        position = start
        while True:
            if position >= len(tokens):
                raise Failure(f"{path}: {owner} is not closed")
            if tokens[position] == "END":
                return found, position + 1
            words, position = words_to_semicolon(position)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4 or layer is None:
                    raise Failure(f"{path}: cannot read '{' '.join(words)}' in {owner}")
                box = [number(value, f"{path} {owner}") for value in values]
                found.append(Shape(layer, (min(box[0], box[2]), min(box[1], box[3]),
                                           max(box[0], box[2]), max(box[1], box[3]))))
            else:
                raise Failure(f"{path}: cannot read '{' '.join(words)}' in {owner}")

    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO" and macro is None:
            macro = tokens[index + 1]
            index += 2
        elif macro is None:
            index += 1
        elif token == "SIZE":
            words, index = words_to_semicolon(index)
            if len(words) != 4 or words[2] != "BY":
                raise Failure(f"{path}: cannot read '{' '.join(words)}'")
            size = (number(words[1], f"{path} SIZE"), number(words[3], f"{path} SIZE"))
        elif token == "PIN":
            pin = LefPin(tokens[index + 1])
            index += 2
            while tokens[index] != "END":
                if tokens[index] == "PORT":
                    found, index = read_shapes(index + 1, f"pin {pin.name}")
                    pin.shapes += found
                    continue
                words, index = words_to_semicolon(index)
                if words[0] == "USE":
                    pin.use = words[1]
            if tokens[index + 1:index + 2] != [pin.name]:
                raise Failure(f"{path}: pin {pin.name} is closed by END {tokens[index + 1]}")
            index += 2
            pins[pin.name] = pin
        elif token == "OBS":
            obstructions, index = read_shapes(index + 1, "OBS")
        elif token == "END" and tokens[index + 1:index + 2] == [macro]:
            break
        else:
            _, index = words_to_semicolon(index)
    if macro != "mps":
        raise Failure(f"{path}: no MACRO mps")
    if size is None:
        raise Failure(f"{path}: MACRO mps has no SIZE")
    return size, pins, obstructions


# SDC reader

def read_sdc(path):
    text = re.sub(r"\\\n", " ", read_text(path))
    delays = {}
    periods = {}
    uncertainty = {}
    cases = {}
    for line in text.split("\n"):
        line = line.strip()
        words = line.split()
        if not words:
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            value = number(words[1], f"{path} {words[0]}")
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            sides = [side for side in ("min", "max") if f" -{side}" in line] or ["min", "max"]
            ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
            if clock is None or ports is None:
                raise Failure(f"{path}: cannot read '{line[:100]}'")
            kind = "input" if words[0] == "set_input_delay" else "output"
            for port in ports.group(1).split():
                for side in sides:
                    delays.setdefault(port, {})[(kind, side)] = (clock.group(1), value)
        elif words[0] == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period (\S+) .*", line)
            if match is None:
                raise Failure(f"{path}: cannot read '{line}'")
            periods[match.group(1)] = number(match.group(2), f"{path} create_clock")
        elif words[0] == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
            if match is None:
                raise Failure(f"{path}: cannot read '{line}'")
            uncertainty[(match.group(3), match.group(1))] = number(match.group(2), f"{path} uncertainty")
        elif words[0] == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line)
            if match is None:
                raise Failure(f"{path}: cannot read '{line}'")
            cases[match.group(2)] = match.group(1)
    return {"delays": delays, "periods": periods, "uncertainty": uncertainty, "cases": cases}


# Clock report reader

def read_clock_report(path):
    corners = {}
    corner = None
    part = None
    for line in read_text(path).split("\n"):
        if line.startswith("Clock tree stages"):
            # The tree's stages by level follow the latency tables and are not read here
            corner = None
            continue
        heading = re.match(r"Clock latency at the (\w+) corner", line)
        if heading:
            corner = corners.setdefault(heading.group(1), {"clocks": {}, "srams": []})
            part = None
            continue
        words = line.split()
        if corner is None or not words:
            continue
        if words[:2] == ["clock", "sinks"]:
            part = "clocks"
        elif words[:2] == ["clock", "SRAM"]:
            part = "srams"
        elif words[0] in ("PASS", "FAIL"):
            corner = None
        elif part == "clocks" and len(words) == 6:
            numbers = [number(word, f"{path} {words[0]}") for word in words[1:]]
            corner["clocks"][words[0]] = dict(zip(["sinks", "min", "mean", "max", "skew"], numbers))
        elif part == "srams" and len(words) == 4:
            corner["srams"].append({"clock": words[0], "pin": words[1],
                                    "latency": number(words[2], f"{path} {words[1]}"),
                                    "lead": number(words[3], f"{path} {words[1]}")})
        else:
            raise Failure(f"{path}: cannot read '{line.strip()}'")
    for name in CORNERS:
        if name not in corners:
            raise Failure(f"{path}: no table for the {name} corner")
        for clock in ("clk", "ring_clk"):
            if clock not in corners[name]["clocks"]:
                raise Failure(f"{path}: no {clock} row at the {name} corner")
        if not [sram for sram in corners[name]["srams"] if sram["clock"] == "clk"]:
            raise Failure(f"{path}: no SRAM clock pins at the {name} corner")

    # Mean over registers alone, the reference of the port budgets
    for name in CORNERS:
        for clock, row in corners[name]["clocks"].items():
            srams = [sram for sram in corners[name]["srams"] if sram["clock"] == clock]
            if not srams:
                row["register_mean"] = row["mean"]
                continue
            means = [sram["latency"] + sram["lead"] for sram in srams]
            if max(means) - min(means) > 0.0025:
                raise Failure(f"{path}: the SRAM leads of {clock} at {name} give register means "
                              f"from {min(means):.3f} to {max(means):.3f} ns")
            row["register_mean"] = sum(means) / len(means)
    return corners


# Scan chain listing reader

def read_chains(path):
    chains = []
    for line in read_text(path).split("\n"):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 3:
            raise Failure(f"{path}: cannot read '{line[:80]}'")
        count = int(number(words[2], f"{path} chain {words[0]}"))
        if count != len(words) - 3:
            raise Failure(f"{path}: chain {words[0]} counts {count} flops but lists {len(words) - 3}")
        chains.append({"chain": int(number(words[0], f"{path} chain")), "clock": words[1], "flops": count})
    if not chains:
        raise Failure(f"{path}: lists no chain")
    return chains


# reStructuredText

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def literal(name):
    return f"``{name}``"


def names(ports):
    return ", ".join(literal(port) for port in ports)


# Pin map

def side_of(shape, size):
    width, height = size
    if abs(shape.x0) < TOLERANCE:
        return "west"
    if abs(shape.x1 - width) < TOLERANCE:
        return "east"
    if abs(shape.y0) < TOLERANCE:
        return "south"
    if abs(shape.y1 - height) < TOLERANCE:
        return "north"
    return None


def pitch_text(positions):
    steps = sorted({round(b - a, 2) for a, b in zip(positions, positions[1:])})
    if not steps:
        return ""
    if len(steps) == 1:
        return f"{steps[0]:.2f}"
    return f"{steps[0]:.2f} to {steps[-1]:.2f}"


def pitch_counts(positions):
    steps = {}
    for a, b in zip(positions, positions[1:]):
        step = round(b - a, 2)
        steps[step] = steps.get(step, 0) + 1
    ordered = sorted(steps.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{step:.2f} ({count})" for step, count in ordered)


# A bus stays in one row, and single pins share a row while their pitch holds
def joins(run, key, along):
    if run["key"] != key:
        return False
    if key[0] is not None or len(run["pins"]) < 2:
        return True
    step = run["pins"][1][0] - run["pins"][0][0]
    return abs(along - run["pins"][-1][0] - step) < 0.001


def signal_pins(pins):
    signal = {name: pin for name, pin in pins.items() if pin.use not in ("POWER", "GROUND")}
    expected = {bit for port in PORTS for bit in bits(port)}
    missing = sorted(expected - set(signal))
    extra = sorted(set(signal) - expected)
    if missing:
        raise Failure(f"the LEF has no pin {', '.join(missing[:5])}")
    if extra:
        raise Failure(f"the LEF has pins that the interface does not list: {', '.join(extra[:5])}")
    for name, pin in signal.items():
        if len(pin.shapes) != 1:
            raise Failure(f"the LEF pin {name} has {len(pin.shapes)} shapes, not one")
    return signal


def pin_rows(size, signal):
    placed = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in signal.items():
        shape = pin.shapes[0]
        side = side_of(shape, size)
        if side is None:
            raise Failure(f"the LEF pin {name} does not touch the outline")
        along = (shape.y0 + shape.y1) / 2 if side in ("west", "east") else (shape.x0 + shape.x1) / 2
        placed[side].append((along, name, shape))

    rows = []
    for side in ("west", "east", "south", "north"):
        runs = []
        for along, name, shape in sorted(placed[side]):
            base, index = split_bit(name)
            key = (base if index is not None else None, shape.layer,
                   round(shape.x1 - shape.x0, 3), round(shape.y1 - shape.y0, 3))
            if runs and joins(runs[-1], key, along):
                runs[-1]["pins"].append((along, name))
            else:
                runs.append({"key": key, "pins": [(along, name)], "shape": shape})
        for run in runs:
            positions = [along for along, _ in run["pins"]]
            members = [name for _, name in run["pins"]]
            if run["key"][0] is not None and len(members) > 1:
                label = f"{literal(members[0])} to {literal(members[-1])}"
            else:
                label = names(members)
            shape = run["shape"]
            rows.append([side, label, len(members), shape.layer,
                         f"{shape.x1 - shape.x0:.2f} x {shape.y1 - shape.y0:.2f}",
                         pitch_text(positions), f"{positions[0]:.2f}", f"{positions[-1]:.2f}"])
    return rows


# Supply straps and obstructions

def supply_rows(pins):
    rows = []
    partial_rows = []
    centres = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            raise Failure(f"the LEF has no supply pin {net}")
        pin = pins[net]
        if pin.use != use:
            raise Failure(f"the LEF pin {net} has USE {pin.use}, not {use}")
        others = sorted({shape.layer for shape in pin.shapes if shape.layer != "TopMetal1"})
        if others:
            raise Failure(f"the LEF pin {net} also has shapes on {', '.join(others)}")
        straps = sorted(pin.shapes, key=lambda shape: shape.x0)
        if not straps:
            raise Failure(f"the LEF pin {net} has no TopMetal1 strap")

        # A strap that runs less than nine tenths of the height is listed apart
        height = max(shape.y1 for shape in straps) - min(shape.y0 for shape in straps)
        full = [shape for shape in straps if shape.y1 - shape.y0 > 0.9 * height]
        for shape in straps:
            if shape not in full:
                partial_rows.append([net, f"{(shape.x0 + shape.x1) / 2:.2f}", f"{shape.x1 - shape.x0:.2f}",
                                     f"{shape.y0:.2f} to {shape.y1:.2f}"])
        if not full:
            raise Failure(f"the LEF pin {net} has no strap across the block")
        widths = sorted({round(shape.x1 - shape.x0, 3) for shape in full})
        centres[net] = [(shape.x0 + shape.x1) / 2 for shape in full]
        rows.append([net, len(full), " and ".join(f"{width:.2f}" for width in widths),
                     pitch_counts(centres[net]), f"{centres[net][0]:.2f}", f"{centres[net][-1]:.2f}",
                     f"{min(shape.y0 for shape in full):.2f} to {max(shape.y1 for shape in full):.2f}"])
    return rows, partial_rows, centres


def obstruction_rows(size, obstructions, signal):
    if not obstructions:
        raise Failure("the LEF has no obstructions")
    layers = {}
    for shape in obstructions:
        layers.setdefault(shape.layer, []).append(shape)
    rows = []
    for layer in sorted(layers):
        shapes = layers[layer]
        x0 = min(shape.x0 for shape in shapes)
        y0 = min(shape.y0 for shape in shapes)
        x1 = max(shape.x1 for shape in shapes)
        y1 = max(shape.y1 for shape in shapes)
        rows.append([layer, len(shapes), f"{x0:.2f}, {y0:.2f}", f"{x1:.2f}, {y1:.2f}",
                     f"{y0:.2f}", f"{size[1] - y1:.2f}"])

    covered = 0
    for pin in signal.values():
        shape = pin.shapes[0]
        if any(block.x0 <= shape.x0 and block.y0 <= shape.y0 and block.x1 >= shape.x1 and block.y1 >= shape.y1
               for block in layers.get(shape.layer, [])):
            covered += 1
    return rows, covered


# Port timing against the budgets
# The model counts from the clock pin and holds no derate or uncertainty, while a budget counts from
# the mean register clock arrival. The limit moves the budget onto the pin and takes the uncertainty off.
def limit(direction, check, period, budget, mean):
    if direction == "input" and check == "setup":
        return "max", period - budget - SETUP_UNCERTAINTY - mean
    if direction == "input" and check == "hold":
        return "max", mean + MIN_DELAY - HOLD_UNCERTAINTY
    if direction == "output" and check == "latest":
        return "max", mean + period - budget - SETUP_UNCERTAINTY
    return "min", mean - MIN_DELAY + HOLD_UNCERTAINTY


CHECKS = {
    "input": [("setup", "setup_rising", max), ("hold", "hold_rising", max)],
    "output": [("latest", "rising_edge", max), ("earliest", "rising_edge", min)],
}
CHECK_LABELS = {
    "setup": "setup to {clock}",
    "hold": "hold to {clock}",
    "latest": "clock to output, latest",
    "earliest": "clock to output, earliest",
}
CHECK_NAMES = {
    "setup": "setup time to {clock}",
    "hold": "hold time to {clock}",
    "latest": "latest clock to output",
    "earliest": "earliest clock to output",
}


def worst(liberty, ports, clock, direction, timing_type, reduce):
    values = []
    for port in ports:
        for bit in bits(port):
            if direction == "input":
                values += liberty.constraint(bit, clock, timing_type)
            else:
                values += liberty.clock_to_output(bit, clock)
    return reduce(values)


def timing_rows(libraries, clocks, budgets, findings):
    rows = []
    figures = {}
    for ports, clock, direction, budget_key in TIMED_GROUPS:
        budget = budgets[budget_key]
        for check, timing_type, reduce in CHECKS[direction]:
            if check in ("setup", "latest"):
                budget_text = f"{budget:g} ns {direction} delay"
            else:
                budget_text = f"{MIN_DELAY:g} ns minimum {direction} delay"
            check_name = CHECK_NAMES[check].format(clock=clock)
            row = [names(ports), CHECK_LABELS[check].format(clock=literal(clock)), budget_text]
            for corner in CORNERS:
                value = worst(libraries[corner], ports, clock, direction, timing_type, reduce)
                figures[(ports[0], check, corner)] = value
                mean = clocks[corner]["clocks"][clock]["register_mean"]
                side, bound = limit(direction, check, PERIODS["func"][clock], budget, mean)
                text = f"{value:.3f}"
                if (value > bound + TOLERANCE) if side == "max" else (value < bound - TOLERANCE):
                    findings.append(f"At the {corner} corner the {check_name} of {', '.join(ports)} is "
                                    f"{value:.3f} ns, {'above' if side == 'max' else 'below'} the {bound:.3f} ns "
                                    f"that the {budget_text} leaves")
                    text = f"**{text}** (finding {len(findings)})"
                row += [text, f"{'at most' if side == 'max' else 'at least'} {bound:.3f}"]
            rows.append(row)

    for clock in ("clk", "ring_clk"):
        row = [literal(clock), "pin capacitance (fF)", f"driven by {literal(CLOCK_DRIVER)}"]
        for corner in CORNERS:
            row += [f"{libraries[corner].capacitance(clock):.1f}", ""]
        rows.append(row)
    return rows, figures


# Copy to copy on the ring, from one copy's outputs to the next copy's inputs
def ring_rows(figures):
    period = PERIODS["func"]["ring_clk"]
    rows = []
    for corner in CORNERS:
        hold = (figures[("ring_out_data", "earliest", corner)] - figures[("ring_in_data", "hold", corner)]
                - HOLD_UNCERTAINTY)
        setup = (period - figures[("ring_out_data", "latest", corner)] - figures[("ring_in_data", "setup", corner)]
                 - SETUP_UNCERTAINTY)
        rows.append([corner, f"{hold:.3f}", f"{setup:.3f}"])
    return rows


# Constraints by mode against the specification

def check_constraints(sdcs, findings):
    for mode, sdc in sdcs.items():
        for clock, period in PERIODS[mode].items():
            if clock not in sdc["periods"]:
                raise Failure(f"the {mode} SDC creates no clock {clock}")
            if abs(sdc["periods"][clock] - period) > TOLERANCE:
                findings.append(f"The {mode} SDC gives {clock} a period of {sdc['periods'][clock]:g} ns, "
                                f"not {period:g} ns")
            for side, value in (("setup", SETUP_UNCERTAINTY), ("hold", HOLD_UNCERTAINTY)):
                found = sdc["uncertainty"].get((clock, side))
                if found is None:
                    raise Failure(f"the {mode} SDC sets no {side} uncertainty on {clock}")
                if abs(found - value) > TOLERANCE:
                    findings.append(f"The {mode} SDC sets a {side} uncertainty of {found:g} ns on {clock}, "
                                    f"not {value:g} ns")
        for port in ("test_mode", "scan_en"):
            if port not in sdc["cases"]:
                raise Failure(f"the {mode} SDC holds {port} at no value")
            if sdc["cases"][port] != str(TEST_LEVEL[mode]):
                findings.append(f"The {mode} SDC holds {port} at {sdc['cases'][port]}, not {TEST_LEVEL[mode]}")

    # The SDC is held to the specification's budgets, never to a budget given on the command line
    delays = sdcs["func"]["delays"]
    for ports, clock, direction, budget_key in TIMED_GROUPS:
        for side, value in (("max", BUDGETS[budget_key]), ("min", MIN_DELAY)):
            wrong = {}
            for port in ports:
                for bit in bits(port):
                    found = delays.get(bit, {}).get((direction, side))
                    if found is None:
                        raise Failure(f"the func SDC sets no {side} {direction} delay on {bit}")
                    if found[0] != clock or abs(found[1] - value) > TOLERANCE:
                        wrong.setdefault(found, []).append(bit)
            for (found_clock, found_value), wrong_bits in sorted(wrong.items()):
                where = ", ".join(wrong_bits)
                if len(wrong_bits) > 4:
                    where = f"{len(wrong_bits)} bits of {', '.join(ports)}"
                findings.append(f"The func SDC sets a {side} {direction} delay of {found_value:g} ns against "
                                f"{found_clock} on {where}, where the specification gives {value:g} ns "
                                f"against {clock}")


# Clock and scan tables

def clock_rows(clocks, findings):
    rows = []
    for clock in ("clk", "ring_clk"):
        for corner in CORNERS:
            row = clocks[corner]["clocks"][clock]
            rows.append([literal(clock), corner, f"{row['sinks']:.0f}", f"{row['min']:.3f}",
                         f"{row['mean']:.3f}", f"{row['max']:.3f}", f"{row['skew']:.3f}",
                         f"{row['register_mean']:.3f}"])
    slow = clocks["slow"]["clocks"]["clk"]
    if slow["max"] > INSERTION_LIMIT + TOLERANCE:
        findings.append(f"The clock clk reaches its last sink at {slow['max']:.3f} ns at the slow corner, "
                        f"later than {INSERTION_LIMIT:g} ns")
    if slow["skew"] > SKEW_LIMIT + TOLERANCE:
        findings.append(f"The clock clk has a skew of {slow['skew']:.3f} ns at the slow corner, "
                        f"above {SKEW_LIMIT:g} ns")
    return rows


def sram_rows(clocks):
    slow = {sram["pin"]: sram for sram in clocks["slow"]["srams"]}
    fast = {sram["pin"]: sram for sram in clocks["fast"]["srams"]}
    if len(slow) != len(clocks["slow"]["srams"]) or len(fast) != len(clocks["fast"]["srams"]):
        raise Failure("the clock report lists an SRAM clock pin twice at one corner")
    if set(slow) != set(fast):
        raise Failure("the clock report lists other SRAM clock pins at the fast corner than at the slow one")
    rows = []
    for pin in sorted(slow):
        rows.append([literal(pin), f"{slow[pin]['latency']:.3f}", f"{slow[pin]['lead']:.3f}",
                     f"{fast[pin]['latency']:.3f}", f"{fast[pin]['lead']:.3f}"])
    leads = [sram["lead"] for sram in slow.values()] + [sram["lead"] for sram in fast.values()]
    return rows, min(leads), max(leads)


def chain_rows(chains, findings):
    chains = sorted(chains, key=lambda chain: chain["chain"])
    clocks = [chain["clock"] for chain in chains]
    if [chain["chain"] for chain in chains] != list(range(len(chains))) or clocks != CHAIN_CLOCKS:
        findings.append(f"The scan chains run on {', '.join(clocks)}, where eight on clk and then one on "
                        "ring_clk are specified")
    rows = [[chain["chain"], literal(chain["clock"]), chain["flops"], literal(f"scan_in[{chain['chain']}]"),
             literal(f"scan_out[{chain['chain']}]")] for chain in chains]
    rows.append(["all", "", sum(chain["flops"] for chain in chains), "", ""])
    return rows


def mode_rows(sdcs):
    rows = []
    for mode, sdc in sdcs.items():
        row = [mode]
        for clock in ("clk", "ring_clk"):
            period = sdc["periods"][clock]
            row.append(f"{period:g} ({1000 / period:g} MHz)")
        rows.append(row + [sdc["cases"]["test_mode"], sdc["cases"]["scan_en"]])
    return rows


# Output

def build(build_dir, run, budgets):
    views = build_dir / "views"
    libraries = {corner: Liberty(views / f"mps_{corner}.lib") for corner in CORNERS}
    for liberty in libraries.values():
        missing = sorted({bit for port in PORTS for bit in bits(port)} - set(liberty.pins))
        if missing:
            raise Failure(f"{liberty.path}: no pin {', '.join(missing[:5])}")
    size, pins, obstructions = read_lef(views / "mps.lef")
    signal = signal_pins(pins)
    sdcs = {mode: read_sdc(views / f"mps_{mode}.sdc") for mode in ("func", "shift")}
    clocks = read_clock_report(build_dir / "reports" / "clock_report_final.txt")
    chains = read_chains(build_dir / "scan_chains.txt")

    findings = []
    check_constraints(sdcs, findings)
    timing, figures = timing_rows(libraries, clocks, budgets, findings)
    clock = clock_rows(clocks, findings)
    srams, lead_low, lead_high = sram_rows(clocks)
    chain = chain_rows(chains, findings)
    supply, partial, centres = supply_rows(pins)
    obstruction, covered = obstruction_rows(size, obstructions, signal)

    source = f"the hand-off views of {run}" if run else "a build's hand-off views"
    lines = [f".. Generated by flow/integration_tables.py from {source}. Rerun it instead of editing this file.",
             ""]

    # Each part lies between markers, so that the notes can include it where it belongs
    def part(name, content):
        lines.extend([f".. part {name}", ""] + content + [f".. end {name}", ""])

    part("outline", [f"The abstract gives an outline of {size[0]:.2f} x {size[1]:.2f} um, with the origin at "
                     "the southwest corner.", ""])

    part("port-timing", table(["Ports", "Check", "Budget", "Slow (ns)", "Limit at slow", "Fast (ns)",
                               "Limit at fast"], timing, [22, 16, 16, 10, 12, 10, 12]))

    part("ring-chain", table(["Corner", "Hold margin (ns)", "Setup margin (ns)"], ring_rows(figures)))

    part("pins", table(["Side", "Pins", "Count", "Layer", "Shape (um)", "Pitch (um)", "First (um)", "Last (um)"],
                       pin_rows(size, signal), [8, 34, 7, 9, 11, 11, 10, 10]))

    both = pitch_counts(sorted(centres["VDD"] + centres["VSS"]))
    content = table(["Net", "Straps", "Width (um)", "Pitch (um), with count", "First x (um)", "Last x (um)",
                     "y (um)"], supply, [7, 7, 8, 24, 10, 10, 16])
    content += [f"The straps of both nets together follow each other at {both} um. Their centres are at these "
                "x positions (um):", ""]
    content += [f"* {net}: " + ", ".join(f"{value:.2f}" for value in centres[net]) for net in ("VDD", "VSS")]
    content += [""]
    if partial:
        content += ["These straps run over part of the height only:", ""]
        content += table(["Net", "Centre x (um)", "Width (um)", "y (um)"], partial)
    part("supply", content)

    content = table(["Layer", "Rectangles", "Lower left (um)", "Upper right (um)", "Open at south (um)",
                     "Open at north (um)"], obstruction)
    content += [f"{covered} of the {len(signal)} signal pins lie inside the obstruction on their own layer.", ""]
    part("obstructions", content)

    part("clock", table(["Clock", "Corner", "Sinks", "Min (ns)", "Mean (ns)", "Max (ns)", "Skew (ns)",
                         "Register mean (ns)"], clock))

    content = table(["SRAM clock pin", "Slow latency (ns)", "Slow lead (ns)", "Fast latency (ns)",
                     "Fast lead (ns)"], srams)
    content += [f"The SRAMs lead the register mean by {lead_low:.3f} to {lead_high:.3f} ns over both corners.", ""]
    part("sram-clock", content)

    part("modes", table(["Mode", "clk period (ns)", "ring_clk period (ns)", "test_mode", "scan_en"],
                        mode_rows(sdcs)))

    part("scan", table(["Chain", "Clock", "Flops", "Input", "Output"], chain))

    if findings:
        part("findings", [f"{index}. {text}." for index, text in enumerate(findings, 1)] + [""])
    else:
        part("findings", ["No figure breaks its budget.", ""])
    return "\n".join(lines), findings


def main():
    parser = argparse.ArgumentParser(description="Integration tables from a build's hand-off views")
    parser.add_argument("build_dir", type=Path, help="build folder with views/, reports/ and scan_chains.txt")
    parser.add_argument("output", type=Path, help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="the run that built the views, named in the output")
    parser.add_argument("--allow-findings", action="store_true",
                        help="exit 0 even when a figure breaks its budget")
    parser.add_argument("--budget", action="append", default=[], metavar="KEY=NS",
                        help="replace a budget of the specification: " + ", ".join(BUDGETS))
    arguments = parser.parse_args()

    budgets = dict(BUDGETS)
    for item in arguments.budget:
        key, _, value = item.partition("=")
        if key not in budgets or not re.fullmatch(r"\d+(\.\d*)?", value):
            parser.error(f"--budget {item}: give one of {', '.join(BUDGETS)} and a value in ns")
        budgets[key] = float(value)

    # A file cut short shows up as an index or key that is not there
    try:
        text, findings = build(arguments.build_dir, arguments.run, budgets)
    except Failure as failure:
        print(f"integration_tables: {failure}", file=sys.stderr)
        return 2
    except (IndexError, KeyError) as error:
        print(f"integration_tables: cannot read the build, {type(error).__name__} {error}", file=sys.stderr)
        return 2
    arguments.output.write_text(text)

    # Findings go to the terminal as well as into the tables
    for index, finding in enumerate(findings, 1):
        print(f"integration_tables: finding {index}: {finding}", file=sys.stderr)
    if findings and not arguments.allow_findings:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
