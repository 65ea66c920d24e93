include = "signoff/mps.common.toml"

# Decks
# Over 10,000 cells the kit's extra DRC rules run on one core for over an hour
# on this die; a release leaves them out, and so does this run. make drc-extra
# runs them alone through mps_drc_extra.toml.
[decks]
extra_rules = false

# Power in the sustained workload at the typical corner
[[goal]]
figure = "clock_power_mw"
max = 6.0

[[goal]]
figure = "power_mw"
max = 20.0
