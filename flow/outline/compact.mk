# compact outline
# The largest 3:2 core on the row and site grid whose die, with the same core
# margin, stays within 27,000 um2: 195.642 x 130.68 um (aspect 1.497), a die
# of 199.962 x 135.00 um (26,994.9 um2). The netlist of release 1.3 starts
# at 59.6% of it.
OUTLINE_LAYOUT = build/sbb_compact
OUTLINE_CONFIG = signoff/sbb_compact.toml
OUTLINE_DESIGN = design.json
OUTLINE_SYNTH = build/sbb/synth
export OUTLINE_MACROS = fakeram_256x64 fakeram_256x128
export OUTLINE_CORE = 195.642 130.68
export OUTLINE_UTILIZATION = 60
export OUTLINE_DIE_AREA_MAX = 27000
OUTLINE_SUFFIX = _compact

# stage margins in ps, the largest drop at each stage of the compact
# layouts K1 to K4 rounded up to 5 ps: placement 192.5 on K4, the tree 122.1
# and global route 11.1 on K2
export PLACE_SETUP_MARGIN = 195
export CTS_SETUP_MARGIN = 125
export GLOBAL_ROUTE_SETUP_MARGIN = 15

# Hold slack in ps that the post-route ECO leaves. With the port budgets
# taken from the routed tree, the ECO's estimate of K6's occupancy inputs at
# FF was up to 1.5 ps over sign-off's, from the nets that its repair changes
# and that the routed extraction does not hold.
export ECO_HOLD_MARGIN = 2
