# Sign-off settings shared by the whole run (mps.toml) and the extra DRC rules (mps_drc_extra.toml)
include = ["signoff/mps.limits.toml", "signoff/mps.design.toml"]
design = "design.json"

# The flow's build folder; -D build=... points a run at another copy of it
[vars]
build = "build/flow"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
