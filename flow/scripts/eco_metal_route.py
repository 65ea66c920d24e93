# Metal-only ECO, second stage: the touched nets routed around the released wiring
# In a scratch database read from the edit's DEF, every other signal net becomes a special net
# whose wires stand as special wires, so the router sees them as fixed metal and routes only the
# touched nets. Their wiring goes back into the edit's database in the next stage.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["MPS_BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
top_layer = os.environ.get("MPS_ECO_TOP_LAYER", "Metal3")
threads = os.environ.get("MPS_THREADS", "4")
end_iter = os.environ.get("MPS_ECO_ROUTE_ITERATIONS", "8")
start = time.time()


def note(text):
    print(text, flush=True)
    with open(os.path.join(build, "reports", "7_2_eco_metal_route.rpt"), "a") as report:
        report.write(text + "\n")


tech = Tech()
tech.readLef(os.path.join(platform, "lef", "sg13g2_tech.lef"))
tech.readLef(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
for size in ("512x64", "512x32", "256x16"):
    tech.readLef(os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef"))
design = Design(tech)
design.readDef(os.path.join(build, "7_1_eco_spare.def"))
block = design.getBlock()
touched = set(open(os.path.join(build, "eco_touched_nets.txt")).read().split())

# Patches of the released wiring, from the DEF
text = open(os.path.join(build, "7_1_eco_spare.def")).read()
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
patches = {}
patch = re.compile(r"(?:NEW|ROUTED) (\w+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
for entry in re.split(r"\n\s*- ", section)[1:]:
    found = patch.findall(entry)
    if found:
        patches[entry.split()[0].replace("\\", "")] = [
            (layer, int(x) + int(a), int(y) + int(b), int(x) + int(c), int(y) + int(d)) for layer, x, y, a, b, c, d in found]
tech_db = block.getTech()

# A special wire keeps only the layer's spacing, so the wires of a net with a non-default rule
# (the clock tree's) grow by the rule's extra spacing, and new wires keep the rule's distance.
def extra_spacing(net, layer):
    rule = net.getNonDefaultRule()
    if rule is None:
        return 0
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        return 0
    return max(0, layer_rule.getSpacing() - layer.getSpacing())


# Held nets as special wires
held = 0
boxes = 0
rects = 0
for net in block.getNets():
    if net.getName() in touched or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                x, y = shape.point.getX(), shape.point.getY()
                if via is not None:
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, item.getVia(), x, y, "NONE")
            else:
                layer = item.getTechLayer()
                grow = extra_spacing(net, layer)
                odb.dbSBox_create(swire, layer, item.xMin() - grow, item.yMin() - grow,
                                  item.xMax() + grow, item.yMax() + grow, "NONE")
            boxes += 1
    # patches drawn as RECT next to a point, which the path iterator leaves out
    for layer_name, x0, y0, x1, y1 in patches.get(net.getName().replace("\\", ""), []):
        odb.dbSBox_create(swire, tech_db.findLayer(layer_name), x0, y0, x1, y1, "NONE")
        boxes += 1
        rects += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
note(f"held nets made special: {held}, {boxes} shapes ({rects} patches), after {time.time() - start:.0f} s")

# Filler cells go from the scratch database: the released routing was made before they were placed,
# and with them in place the router picks other pin access points than the release did.
fillers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_fill_")]
for inst in fillers:
    odb.dbInst_destroy(inst)
note(f"filler cells left out of the scratch database: {len(fillers)}")

unrouted = [n for n in block.getNets() if not n.isSpecial() and n.getName() in touched]
note(f"nets to route: {len(unrouted)} of {len(touched)} touched, up to {top_layer}")

tcl = design.evalTclString
tcl(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal Metal2-{top_layer} -clock Metal2-{top_layer}")
tcl("set_global_routing_layer_adjustment Metal2 0.65")
tcl("set_global_routing_layer_adjustment Metal3 0.5")
tcl("global_route -allow_congestion -verbose")
note(f"global route after {time.time() - start:.0f} s")
drc = os.path.join(build, "reports", "7_2_eco_metal_route_drc.rpt")
tcl(f"detailed_route -output_drc {drc} -droute_end_iter {end_iter} -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
note(f"detailed route after {time.time() - start:.0f} s: {violations} violations")
tcl(f"write_def {os.path.join(build, '7_2_eco_metal_route.def')}")
# The router checks the new wiring against the held wiring drawn as special wires, which is not
# how the layout holds it; its count is reported here, and sign-off's routing and DRC checks
# judge the layout that the next stage writes.
if violations:
    note(f"router violations against the held wiring: {violations}, listed in {drc}")
