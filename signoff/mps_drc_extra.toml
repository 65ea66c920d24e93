# The kit's extra DRC rules on the routed GDS, run apart from the whole run, which leaves them out
include = "signoff/mps.common.toml"
name = "mps-drc-extra"

[decks]
extra_rules = true
