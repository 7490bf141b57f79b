# compact outline
# The largest 3:2 core on the row and site grid whose die, with the same core
# margin, stays within 27,000 um2: 195.642 x 130.68 um (aspect 1.497), a die
# of 199.962 x 135.00 um (26,994.9 um2). The netlist of release 1.3 starts
# at 59.6% of it.
OUTLINE_LAYOUT = build/sbb_compact
OUTLINE_CONFIG = signoff/sbb_compact.toml
export OUTLINE_CORE = 195.642 130.68
export OUTLINE_UTILIZATION = 60
export OUTLINE_DIE_AREA_MAX = 27000
OUTLINE_SUFFIX = _compact

# stage margins in ps, the larger drop of the first two compact layouts at
# each stage: K1 fell by up to 163.4 ps from placement, 96.7 from the tree
# and 4.7 from global route, and K2, built with those, by 181.0, 122.1 and
# 11.1
export PLACE_SETUP_MARGIN = 185
export CTS_SETUP_MARGIN = 125
export GLOBAL_ROUTE_SETUP_MARGIN = 15
