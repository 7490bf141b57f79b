# standard outline
# Frozen at the RTL freeze: the core of 214.65 x 143.10 um gave the netlist
# of the freeze 52% utilization at an aspect of 3:2.
OUTLINE_LAYOUT = build/sbb
OUTLINE_CONFIG = signoff/sbb_1g25.toml
OUTLINE_DESIGN = design.json
OUTLINE_SYNTH = build/sbb/synth
export OUTLINE_MACROS = fakeram_256x64 fakeram_256x128
export OUTLINE_CORE = 214.65 143.10
export OUTLINE_UTILIZATION = 52
export OUTLINE_DIE_AREA_MAX = 32281
OUTLINE_SUFFIX =

# stage margins in ps
# Release 1.3 set 160, 105 and 10 on L1, L3 and t0. The evenly spaced pins
# of release 1.4 lengthen the input and scan paths. Each margin is the
# largest drop of the layouts S1 to S4 of this floorplan, rounded up to 5 ps:
# placement 190.9 on S4, the tree 107.2 and global route 8.6 on S3 and S4.
export PLACE_SETUP_MARGIN = 195
export CTS_SETUP_MARGIN = 110
export GLOBAL_ROUTE_SETUP_MARGIN = 10

# hold slack in ps that the post-route ECO leaves
export ECO_HOLD_MARGIN = 0

# The occupancy inputs' setup at SS and hold at FF leave a window of a few
# ps at their worst registers, which whole delay cells overshoot; with the
# kit's don't-use list the padding is BUFx2 alone. As on the derivative, the
# ECO keeps 2 ps of setup, sizes the padding to both corners and repairs
# again on its own routes, extracted again.
export ECO_SETUP_MARGIN = 2
export ECO_PADDING_WINDOW = 2
export ECO_ROUNDS = 3
