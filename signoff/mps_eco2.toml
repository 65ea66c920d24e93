# Release 1.5: STATUS.CLIPPED, a metal-only ECO with spare cells on release 1.4's routed database
include = ["signoff/mps.limits.toml", "signoff/mps.design.toml"]
design = "build/eco/src/design.json"

# The released build and the ECO's; -D points a run at other copies
[vars]
build = "build/flow"
eco = "build/eco/flow"

# The ECO's netlist is compared with the patched RTL's synthesis
[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Decks, as in the release run
[decks]
extra_rules = false

# Release 1.4's layout keeps its cells, places, fill, pins and clock tree: the change is wiring
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# the change is routed on Metal2 and Metal3, so the layers above stay as released
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Power in the sustained workload at the typical corner
[[goal]]
figure = "clock_power_mw"
max = 6.0

[[goal]]
figure = "power_mw"
max = 20.0

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
