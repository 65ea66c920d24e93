# Outlines of the routed block for its picture: macros, sliced registers, other cells, the spare
# groups, the TopMetal1 supply straps and the hand-placed clock trunks with their wires
import os
import odb

build_dir = os.environ["MPS_BUILD"]
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(build_dir, "6_final.odb"))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
trunk_prefixes = ("clk_trunk_", "ring_clk_trunk_", "clk_pad_")

# Cells that an ECO added, listed by flow/scripts/eco_edit.tcl, are enlarged and drawn in the pins'
# colour, because the picture script's kinds are an input of the placement stage
marked = set()
if os.environ.get("MPS_ECO_CELLS"):
    with open(os.environ["MPS_ECO_CELLS"]) as listing:
        marked = {line.split()[1] for line in listing if line.startswith(("added ", "repair "))}
lines = ["# Routed outlines written by flow/scripts/route_boxes.py: kind, corners in um"]


def outline(kind, box, bloat=0.0):
    lines.append("%s\t%.2f\t%.2f\t%.2f\t%.2f" % (
        kind, box.xMin() / dbu - bloat, box.yMin() / dbu - bloat,
        box.xMax() / dbu + bloat, box.yMax() / dbu + bloat))


outline("die", block.getDieArea())
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        outline("macro", inst.getBBox())
    elif master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    elif inst.getName().startswith(trunk_prefixes):
        outline("trunk", inst.getBBox(), 4.0)
    elif odb.dbIntProperty.find(inst, "slice_x") is not None:
        outline("sliced", inst.getBBox())
    else:
        outline("cell", inst.getBBox())

# Spare groups, each as the box around its cells, enlarged so that it shows at the picture's scale
groups = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    group = name.split("_")[1]
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if group in groups:
        a0, b0, a1, b1 = groups[group]
        x0, y0, x1, y1 = min(x0, a0), min(y0, b0), max(x1, a1), max(y1, b1)
    groups[group] = (x0, y0, x1, y1)
for x0, y0, x1, y1 in groups.values():
    outline("spare", odb.Rect(x0, y0, x1, y1), 6.0)
if not groups:
    raise SystemExit("route_boxes: no spare group found")

if marked:
    found = 0
    for inst in block.getInsts():
        if inst.getName() in marked:
            outline("pin", inst.getBBox(), 5.0)
            found += 1
    if found != len(marked):
        raise SystemExit("route_boxes: %d of %d ECO cells found" % (found, len(marked)))

# Supply straps
straps = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1":
                outline("strap", wire)
                straps += 1

# Trunk wires
trunk_shapes = 0
for net in block.getNets():
    if not net.getName().startswith(trunk_prefixes) or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                outline("trunk", shape.shape.getBox(), 1.5)
                trunk_shapes += 1

if straps == 0 or trunk_shapes == 0:
    raise SystemExit("route_boxes: %d straps and %d trunk wire shapes found" % (straps, trunk_shapes))
with open(os.path.join(build_dir, "6_final_boxes.tsv"), "w") as listing:
    listing.write("\n".join(lines) + "\n")
print("route_boxes: %d outlines, %d straps, %d trunk wire shapes" % (len(lines) - 1, straps, trunk_shapes))
