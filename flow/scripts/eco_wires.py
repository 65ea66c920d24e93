# Wires of a metal-only change: each touched net's routed length, by layer, against the release
#
#   openroad -python -exit flow/scripts/eco_wires.py   (MPS_BUILD, MPS_RELEASED, WIRES_OUT set)
import os
import re

import odb

build_dir = os.environ["MPS_BUILD"]
released_dir = os.environ["MPS_RELEASED"]
out_file = os.environ["WIRES_OUT"]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def lengths(net, dbu):
    """Routed length in um on each layer, from the wire's segments."""
    found = {}
    wire = net.getWire() if net is not None else None
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                continue
            layer = item.getTechLayer().getName()
            length = max(item.xMax() - item.xMin(), item.yMax() - item.yMin()) - min(
                item.xMax() - item.xMin(), item.yMax() - item.yMin())
            found[layer] = found.get(layer, 0.0) + length / dbu
    return found


eco = load(os.path.join(build_dir, "6_final.odb"))
released = load(os.path.join(released_dir, "6_final.odb"))
dbu = eco.getDbUnitsPerMicron()
touched = open(os.path.join(build_dir, "eco_touched_nets.txt")).read().split()

rows = []
total_new = 0.0
total_old = 0.0
for name in touched:
    net = eco.findNet(name)
    new = lengths(net, dbu)
    old = lengths(released.findNet(name), dbu)
    pins = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        pins.append("%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()))
    xs = [(i.getInst().getBBox().xMin() + i.getInst().getBBox().xMax()) / 2 / dbu for i in net.getITerms()]
    ys = [(i.getInst().getBBox().yMin() + i.getInst().getBBox().yMax()) / 2 / dbu for i in net.getITerms()]
    span = (max(xs) - min(xs)) + (max(ys) - min(ys)) if xs else 0.0
    total_new += sum(new.values())
    total_old += sum(old.values())
    rows.append((name, len(pins), span, sum(old.values()), sum(new.values()),
                 " ".join("%s %.0f" % (layer, value) for layer, value in sorted(new.items()))))

with open(out_file, "w") as listing:
    listing.write("# Written by flow/scripts/eco_wires.py: net, pins, half-perimeter of its cells (um), "
                  "routed length in the release and now (um), length now by layer (um)\n")
    for row in rows:
        listing.write("%s\t%d\t%.0f\t%.0f\t%.0f\t%s\n" % row)
    listing.write("# total\t\t\t%.0f\t%.0f\n" % (total_old, total_new))
print("eco_wires: %d nets, %.0f um routed against %.0f um in the release" % (len(rows), total_new, total_old))
