"""Compares two abstracts of the block: outline, pins (name, direction, use, layer and shapes) and
the order of the signal pins along each edge. Prints each difference and exits 1 if there is one.

    python3 flow/compare_lef.py OLD.lef NEW.lef

Supply pins are compared by name, direction and use; their shapes follow the power grid, so only
their count of shapes per layer is compared.
"""
import re
import sys


def parse(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_lef: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.\s]+);", line)
            if rect:
                shapes.append((layer, tuple(round(float(v), 3) for v in rect.group(1).split())))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if not size or not pins:
        sys.exit(f"compare_lef: no SIZE or no PIN in {path}")
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def edge_order(abstract):
    width, height = abstract["size"]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in abstract["pins"].items():
        if pin["use"] != "SIGNAL" or not pin["shapes"]:
            continue
        _, (x0, y0, x1, y1) = pin["shapes"][0]
        if x0 <= 0.0:
            edges["west"].append((y0, name))
        elif x1 >= width:
            edges["east"].append((y0, name))
        elif y0 <= 0.0:
            edges["south"].append((x0, name))
        elif y1 >= height:
            edges["north"].append((x0, name))
        else:
            edges.setdefault("inside", []).append((x0, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    differences = []
    for key in ("name", "size", "origin"):
        if old[key] != new[key]:
            differences.append(f"{key}: {old[key]} -> {new[key]}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            differences.append(f"pin {name} removed")
            continue
        if name not in old["pins"]:
            differences.append(f"pin {name} added")
            continue
        a, b = old["pins"][name], new["pins"][name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                differences.append(f"pin {name} {key}: {a[key]} -> {b[key]}")
        if a["use"] == "SIGNAL":
            if a["shapes"] != b["shapes"]:
                differences.append(f"pin {name} shapes: {a['shapes']} -> {b['shapes']}")
        else:
            count = lambda shapes: sorted({(layer, sum(1 for l, _ in shapes if l == layer)) for layer, _ in shapes})
            if count(a["shapes"]) != count(b["shapes"]):
                differences.append(f"supply pin {name} shapes per layer: {count(a['shapes'])} -> {count(b['shapes'])}")
    old_order, new_order = edge_order(old), edge_order(new)
    for edge in sorted(set(old_order) | set(new_order)):
        if old_order.get(edge, []) != new_order.get(edge, []):
            differences.append(f"signal pin order on the {edge} edge differs")
    signal = sum(1 for pin in new["pins"].values() if pin["use"] == "SIGNAL")
    for line in differences:
        print(f"DIFFERENT {line}")
    if differences:
        print(f"compare_lef: {len(differences)} differences")
        sys.exit(1)
    print(f"compare_lef: same outline {new['size'][0]} x {new['size'][1]} um, {len(new['pins'])} pins "
          f"({signal} signal) with the same shapes, and the same signal pin order on every edge")


if __name__ == "__main__":
    main()
