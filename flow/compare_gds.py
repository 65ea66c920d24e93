"""Mask change list of a metal-only ECO: two GDS files of the block compared layer by layer."""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Instance names as def2stream writes them
NAME_PROPERTY = 1

# DEF names of KLayout's orientations
ORIENTATIONS = {"r0": "N", "r90": "W", "r180": "S", "r270": "E", "m0": "FS", "m45": "FW", "m90": "FN", "m135": "FE"}

Side = collections.namedtuple("Side", "layout top layers counts cell_names")


def fail(message):
    print(f"compare_gds: {message}", file=sys.stderr)
    sys.exit(2)


def read_layer_names(tech_dir):
    path = os.path.join(tech_dir, "sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties file {path}")
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name, source = node.findtext("name"), node.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        fail(f"no named layers in {path}")
    return names


def read_metal_stack(tech_dir):
    # The kit's connectivity, followed upward from Metal1, gives the metal and via layers.
    path = os.path.join(tech_dir, "sg13g2.lyt")
    if not os.path.isfile(path):
        fail(f"no technology file {path}")
    connections = [
        [name.strip() for name in node.text.split(",")]
        for node in ElementTree.parse(path).getroot().iter("connection")
        if node.text and node.text.count(",") == 2
    ]
    stack = ["Metal1"]
    grown = True
    while grown:
        grown = False
        for lower, via, upper in connections:
            if lower in stack and upper not in stack:
                stack += [via, upper]
                grown = True
    if len(stack) < 3:
        fail(f"no connection above Metal1 in {path}")
    return stack


def flat_counts(layout, top, layers):
    # Shapes of each cell times its placements under the top, array members included
    placements = collections.Counter({top.cell_index(): 1})
    below = set(top.called_cells())
    for cell_index in layout.each_cell_top_down():
        if cell_index in below or cell_index == top.cell_index():
            for instance in layout.cell(cell_index).each_inst():
                placements[instance.cell_index] += placements[cell_index] * instance.size()
    return {
        key: sum(count * layout.cell(cell_index).shapes(index).size() for cell_index, count in placements.items())
        for key, index in layers.items()
    }


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        fail(f"no cell {top_name} in {path}")
    top = layout.cell(top_name)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    return Side(layout, top, layers, flat_counts(layout, top, layers), cell_names)


def xor_area(old, new, key, store):
    regions = [
        db.Region(side.top.begin_shapes_rec(side.layers[key]), store) if key in side.layers else db.Region()
        for side in (old, new)
    ]
    return (regions[0] ^ regions[1]).area() * old.layout.dbu ** 2


# Top-level placements
# An instance is keyed by cell, transformation and array, and named where the file names it.
def top_instances(side):
    named, unnamed = {}, collections.Counter()
    for instance in side.top.each_inst():
        array = None
        if instance.is_regular_array():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb)
        key = (side.cell_names[instance.cell_index], str(instance.cplx_trans), array)
        name = instance.property(NAME_PROPERTY)
        if name is None:
            unnamed[key] += 1
        else:
            named[str(name)] = key
    return named, unnamed


def place_text(side, key):
    if key is None:
        return "-"
    trans = db.ICplxTrans.from_s(key[1])
    dbu = side.layout.dbu
    if trans.is_complex():
        text = f"{trans.disp.x * dbu:.3f},{trans.disp.y * dbu:.3f} {trans.to_s().split()[0]} *{trans.mag:g}"
    else:
        text = f"{trans.disp.x * dbu:.3f},{trans.disp.y * dbu:.3f} {ORIENTATIONS[trans.s_trans().to_s().split()[0]]}"
    if key[2]:
        text += f" array {key[2][2]}x{key[2][3]}"
    return text


def compare_instances(old, new, fixed_keys):
    fixed_layers = [[index for key, index in side.layers.items() if key in fixed_keys] for side in (old, new)]
    front_end_cells = ({}, {})

    def front_end(side_index, key):
        cell_name = key[0]
        cache = front_end_cells[side_index]
        if cell_name not in cache:
            cell = (old, new)[side_index].layout.cell(cell_name)
            cache[cell_name] = any(not cell.bbox(index).empty() for index in fixed_layers[side_index])
        return cache[cell_name]

    old_named, old_unnamed = top_instances(old)
    new_named, new_unnamed = top_instances(new)
    rows = []
    metal_added = metal_removed = 0

    # Named instances
    for name in sorted(set(old_named) | set(new_named)):
        before, after = old_named.get(name), new_named.get(name)
        if before == after:
            continue
        if (before and front_end(0, before)) or (after and front_end(1, after)):
            if before and after:
                cell = before[0] if before[0] == after[0] else f"{before[0]} -> {after[0]}"
                change = "moved" if before[0] == after[0] else "other cell"
            else:
                cell = (before or after)[0]
                change = "removed" if before else "added"
            rows.append((name, cell, place_text(old, before), place_text(new, after), change))
        else:
            metal_removed += before is not None
            metal_added += after is not None

    # Unnamed instances, paired by cell
    removed = collections.defaultdict(list)
    added = collections.defaultdict(list)
    for key, count in (old_unnamed - new_unnamed).items():
        if front_end(0, key):
            removed[key[0]] += [key] * count
        else:
            metal_removed += count
    for key, count in (new_unnamed - old_unnamed).items():
        if front_end(1, key):
            added[key[0]] += [key] * count
        else:
            metal_added += count
    for cell in sorted(set(removed) | set(added)):
        befores, afters = sorted(removed[cell]), sorted(added[cell])
        for index in range(max(len(befores), len(afters))):
            before = befores[index] if index < len(befores) else None
            after = afters[index] if index < len(afters) else None
            change = "moved" if before and after else ("removed" if before else "added")
            rows.append(("-", cell, place_text(old, before), place_text(new, after), change))

    return rows, metal_added, metal_removed


def simple_table(header, rows, right=()):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(widths[i]) if i in right else str(value).ljust(widths[i])
                 for i, value in enumerate(row)]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="earlier release's GDS")
    parser.add_argument("new", help="ECO's GDS")
    parser.add_argument("--top", default="mps")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tech", help="the kit's KLayout technology folder",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech"))
    arguments = parser.parse_args()
    start = time.time()

    names = read_layer_names(arguments.tech)
    stack = read_metal_stack(arguments.tech)
    old = load(arguments.old, arguments.top)
    new = load(arguments.new, arguments.top)
    if old.layout.dbu != new.layout.dbu:
        fail(f"database units differ: {old.layout.dbu} and {new.layout.dbu}")

    # Layers
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    keys = sorted(set(old.layers) | set(new.layers))
    layer_rows, remake, fixed_changes = [], [], []
    for key in keys:
        number = f"{key[0]}/{key[1]}"
        name = names.get(key, "-")
        metal = name.split(".")[0] in stack
        counts = (old.counts.get(key, 0), new.counts.get(key, 0))
        area = xor_area(old, new, key, store)
        one_file = key not in old.layers or key not in new.layers
        if area == 0 and counts[0] == counts[1] and not one_file:
            continue
        if one_file:
            mask = "only in old" if key in old.layers else "only in new"
            fixed_changes.append(name if name != "-" else number)
        elif metal:
            mask = "remake"
            remake.append(name.split(".")[0])
        else:
            mask = "fixed"
            fixed_changes.append(name if name != "-" else number)
        layer_rows.append((number, name, counts[0], counts[1], f"{area:.3f}", mask))

    fixed_keys = {key for key in keys if names.get(key, "-").split(".")[0] not in stack}
    instance_rows, metal_added, metal_removed = compare_instances(old, new, fixed_keys)

    # Table
    lines = [f"Old: {arguments.old}", f"New: {arguments.new}", ""]
    if layer_rows:
        header = ("Layer", "Name", "Old shapes", "New shapes", "XOR um2", "Mask")
        lines += simple_table(header, layer_rows, right=(2, 3, 4))
    else:
        lines.append(f"No layer differs ({len(keys)} layers).")
    lines.append("")
    if instance_rows:
        lines += simple_table(("Instance", "Cell", "Old origin", "New origin", "Change"), instance_rows)
        lines.append("")
    lines.append(f"Top instances of metal-only cells: {metal_added} added, {metal_removed} removed.")
    lines.append("")
    if fixed_changes:
        lines.append("compare_gds: FAIL, layers outside the metal stack or in one file only: " + ", ".join(fixed_changes))
    if instance_rows:
        lines.append(f"compare_gds: FAIL, cell instances placed differently: {len(instance_rows)}")
    if not fixed_changes and not instance_rows:
        if remake:
            lines.append(f"compare_gds: PASS, masks to remake: {', '.join(sorted(set(remake), key=stack.index))}")
        else:
            lines.append("compare_gds: PASS, no layer differs")
    lines.append(f"compare_gds: {time.time() - start:.0f} s, {arguments.threads} threads")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write(text)
    sys.exit(1 if fixed_changes or instance_rows else 0)


if __name__ == "__main__":
    main()
