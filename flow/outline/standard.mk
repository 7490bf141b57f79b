# standard outline
# Frozen at the RTL freeze: the core of 214.65 x 143.10 um gave the netlist
# of the freeze 52% utilization at an aspect of 3:2.
OUTLINE_LAYOUT = build/sbb
OUTLINE_CONFIG = signoff/sbb_1g25.toml
export OUTLINE_CORE = 214.65 143.10
export OUTLINE_UTILIZATION = 52
export OUTLINE_DIE_AREA_MAX = 32281
OUTLINE_SUFFIX =
