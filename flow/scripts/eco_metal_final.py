# Metal-only ECO, last stage: the routed nets back into the edit's database, then the final views
# The scratch route's DEF gives each touched net's wiring, which is written into the net with a
# wire encoder as the DEF reader would. Every other net keeps the wiring of the release.
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["MPS_BUILD"]


def note(text):
    print(text, flush=True)
    with open(os.path.join(build, "reports", "7_3_eco_metal_final.rpt"), "a") as report:
        report.write(text + "\n")


tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build, "7_1_eco_spare.odb"))
block = design.getBlock()
db_tech = block.getTech()
touched = open(os.path.join(build, "eco_touched_nets.txt")).read().split()

# Routed nets of the scratch DEF
text = open(os.path.join(build, "7_2_eco_metal_route.def")).read()
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
entries = {}
for entry in re.split(r"\n\s*- ", section)[1:]:
    name = entry.split()[0]
    entries[name.replace("\\", "")] = entry

token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")
encoded = 0
for name in touched:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_metal_final: touched net {name} is not in the database")
    if net.getWire() is not None:
        sys.exit(f"eco_metal_final: {name} still holds its released wire")
    entry = entries.get(name.replace("\\", ""))
    if entry is None:
        sys.exit(f"eco_metal_final: {name} is not in the routed DEF")
    match = re.search(r"\+\s*ROUTED\s+(.*?)(?:\s\+\s[A-Z]|\s*;\s*$)", entry, re.S)
    if match is None:
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0])
        if len(pins) > 1:
            sys.exit(f"eco_metal_final: {name} has {len(pins)} pins and no routing")
        continue
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in re.split(r"\bNEW\b", match.group(1)):
        words = path.split(None, 1)
        layer = db_tech.findLayer(words[0])
        if layer is None:
            sys.exit(f"eco_metal_final: {name}: unknown layer {words[0]}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        for found in token.finditer(words[1] if len(words) > 1 else ""):
            px, py, ext, r0, r1, r2, r3, word = found.groups()
            if px is not None:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if ext is not None:
                    encoder.addPoint(x, y, int(ext))
                else:
                    encoder.addPoint(x, y)
            elif r0 is not None:
                encoder.addRect(int(r0), int(r1), int(r2), int(r3))
            else:
                via = db_tech.findVia(word)
                if via is not None:
                    encoder.addTechVia(via)
                    continue
                block_via = block.findVia(word)
                if block_via is None:
                    sys.exit(f"eco_metal_final: {name}: via {word} is in neither the technology nor the block")
                encoder.addVia(block_via)
    encoder.end()
    encoded += 1
note(f"routed nets written back: {encoded} of {len(touched)} touched")

tcl = design.evalTclString
tcl(f"write_db {os.path.join(build, '6_final.odb')}")
tcl(f"write_def {os.path.join(build, '6_final.def')}")
physical = " ".join(m.getName() for lib in design.getDb().getLibs() for m in lib.getMasters()
                    if m.getName().startswith("sg13g2_fill_"))
tcl(f"write_verilog -remove_cells {{{physical}}} {os.path.join(build, '6_final.v')}")
