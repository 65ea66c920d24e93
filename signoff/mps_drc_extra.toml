# The kit's extra DRC rules on the routed GDS, run apart from the whole run, which leaves them out
include = "signoff/mps.common.toml"
name = "mps-drc-extra"

# The extra rules run flat on one thread and had not finished after 180 minutes
# at a patience of 3, so their time-out is doubled
patience = 6

[decks]
extra_rules = true
