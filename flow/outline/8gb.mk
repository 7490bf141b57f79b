# 8 GB window derivative
# Its own RTL build, with the 256x256 count banks. The core is the one that
# the frozen RTL's netlist gives at 52% and 3:2 (6,561.5 um2 of cells and
# 19,598.9 um2 of macros).
OUTLINE_LAYOUT = build/sbb_8gb
OUTLINE_CONFIG = signoff/sbb_8gb.toml
OUTLINE_DESIGN = design_8gb.json
OUTLINE_SYNTH = build/sbb_8gb/synth
export OUTLINE_MACROS = fakeram_256x128 fakeram7_256x256
export OUTLINE_CORE = 274.698 183.06
export OUTLINE_UTILIZATION = 52
OUTLINE_SUFFIX = _8gb

# layout threads, pinned so that its layouts repeat
LAYOUT_CORES = 8

# The clock pin sits at the middle of the west edge, which shortens the
# trunk to the registers' mean arrival. The rest of the west edge keeps the
# rule of the 4 GB outlines.
export PIN_WEST_MIDDLE = clk

# Each port channel holds the count banks' read-modify-write logic and the
# scan's crossing registers beside their row registers, about twice the
# cells that one register a pin gives.
export MACRO_CHANNEL_DENSITY = 0.25


# The regions beside the columns are about a quarter full, and at the
# platform's target density of 60% the placer packs their logic into
# clusters at the channel mouths, where the global route overflows. The
# derivative spreads it more thinly.
export PLACE_DENSITY = 0.45

# Over a macro column M6 is the only layer that runs east to west, and the
# count rows cross the columns on it between the banks and the ranking scan.
# The M6 straps at 5.4 um took an eighth of its width there, and the trial
# global route overflowed on M6 along the count banks' pin edges (161 of 216
# gcell edges). At 10.8 um every M7 strap still meets an M6 strap at each
# crossing, and the M5 straps reach M6 every 10.8 um.
export PDN_M6_PITCH = 10.8

# spare groups
# The rows outside the macros come to about 29,800 um2, 1.43 times the
# standard outline's, so the 40 groups (8 of them cover groups) grow in that
# ratio, which keeps every cell within reach of a group.
export SPARE_GROUPS = 56
export SPARE_COVER_GROUPS = 12

# SRAM power for the grid over the macro columns
export MACRO_POWER_FILE = $(PROJECT_DIR)/signoff/sbb_8gb.limits.toml

# Stage margins in ps, each the largest drop of the derivative's own
# layouts D1 and D4 rounded up to 5 ps (make OUTLINE=8gb
# check-stage-margins): placement 150 and 237.3, the tree 70 and 123.5,
# global route 5 and 15.5. D4's are the larger since the occupancy
# registers move to their earlier subtree after placement.
export PLACE_SETUP_MARGIN = 240
export CTS_SETUP_MARGIN = 125
export GLOBAL_ROUTE_SETUP_MARGIN = 20

# hold slack in ps that the post-route ECO leaves
export ECO_HOLD_MARGIN = 0
# Setup slack in ps that the ECO's repair keeps: on D5 its last round read
# +0.1 ps where sign-off read -0.6 ps on one occupancy input.
export ECO_SETUP_MARGIN = 2

# Placement repairs the clock gates' enables against the gates' latencies
# from a routed tree. The derivative's tree is its own: on D1 the top gates
# came 42 to 50 ps further ahead of their registers than on the 4 GB
# outline whose latencies placement used, so the drain check into the hold
# queue's gates was repaired against too late a gate. The derivative reads
# those of its own layout (make OUTLINE=8gb place-latency).
export PLACE_CLOCK_GATES_SDC = $(PROJECT_DIR)/constraints/place_clock_gates_8gb.sdc
LATENCY_SDC = constraints/place_clock_gates_8gb.sdc
LATENCY_NAME = the derivative's first pass D1

# Each chain starts at its band's flop nearest its scan_in pin. On D1 chain
# 2 started 110 um from its pin, and its head's path missed the scan input
# budget in func mode.
export SCAN_HEAD_NEAREST = 1

# The occupancy inputs' setup at SS and hold at FF leave a window of a few
# ps at their worst registers, which whole delay cells overshoot (D1: setup
# -1.2 ps with hold +9.0 ps at FF on one register), so the ECO sizes the
# padding on paths below the window to both corners.
export ECO_PADDING_WINDOW = 2
# Further rounds size again against the first round's routes, extracted
# again: on D3 the resized buffers' new wires moved the occupancy inputs'
# slack by up to 6 ps from what the first round read.
export ECO_ROUNDS = 3

# The occupancy registers of each filter on one subtree. On D3 the tree
# clocked the far filter's registers from two subtrees; five leaves came
# 20 ps after the other seven at FF and level with them at SS, and their
# registers missed hold at FF with setup to spare at SS.
export CLOCK_GROUPS = u_occ_filter.u_near.occ[[]* u_occ_filter.u_far.occ[[]*
