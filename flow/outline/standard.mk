# standard outline
# Frozen at the RTL freeze: the core of 214.65 x 143.10 um gave the netlist
# of the freeze 52% utilization at an aspect of 3:2.
OUTLINE_LAYOUT = build/sbb
OUTLINE_CONFIG = signoff/sbb_1g25.toml
export OUTLINE_CORE = 214.65 143.10
export OUTLINE_UTILIZATION = 52
export OUTLINE_DIE_AREA_MAX = 32281
OUTLINE_SUFFIX =

# stage margins in ps
# Release 1.3 set 160, 105 and 10 on L1, L3 and t0. The evenly spaced pins
# of release 1.4 lengthen the input and scan paths, and the first layout of
# this floorplan, S1, fell by up to 176.1 ps from placement, which sets
# placement's margin. The tree's and global route's stand (S1 needs 65 and 5).
export PLACE_SETUP_MARGIN = 180
export CTS_SETUP_MARGIN = 105
export GLOBAL_ROUTE_SETUP_MARGIN = 10
