# Release 1.3: the clipped-hypothesis count, built by an ECO on release 1.2's routed database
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

# Everything of release 1.2 stays but the cells that the change adds or removes. The nine
# clip_count registers are new scan flops on the cancel unit's gated clock. The other names are the
# cells that flow/scripts/eco_edit.tcl removes as dead logic (its report lists them): the report
# queue's old input gates for power bits 0 to 8, and the buffers between them, which drive nothing
# once those 36 register pins take the patched logic.
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_cancel.clip_count*",
  "wire9453", "wire9454", "wire9458", "wire9460", "wire9461", "wire9482", "wire9483", "wire9484",
  "wire9485", "_66881_", "_66882_", "_66883_", "_66886_", "_66888_", "_66889_", "_66891_",
  "_66894_", "_66895_", "_66896_", "_66897_", "_66900_", "_66901_", "_66902_", "_66903_",
  "_66906_", "_66907_", "_66908_", "_66909_", "_66912_", "_66913_", "_66914_", "_66915_",
  "_66918_", "_66919_", "_66920_", "_66921_", "_66924_", "_66925_", "_66926_", "_66927_",
  "_66930_", "_66931_", "_66932_", "_66933_", "_66936_", "_67030_", "_67032_", "_67035_",
  "_67037_", "_67039_", "_67041_", "_67043_", "_67045_", "_67047_", "_67141_", "_67143_",
  "_67146_", "_67148_", "_67150_", "_67152_", "_67154_", "_67156_", "_67158_", "_67242_",
  "_67244_", "_67246_", "_67248_", "_67250_", "_67252_", "_67254_", "_67256_", "_67258_"
]
reason = "new clip_count registers; queue input gates for power bits 0 to 8 removed as dead logic"

# Power in the sustained workload at the typical corner
[[goal]]
figure = "clock_power_mw"
max = 6.0

[[goal]]
figure = "power_mw"
max = 20.0

# The change is 119 cells (9 registers and 110 gates, flow/scripts/eco_diff.py); the ECO may add
# at most twice that with its repair cells, and moves no released cell
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 238
