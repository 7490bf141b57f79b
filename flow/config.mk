FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = sbb
export DESIGN_NICKNAME = sbb
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform

# corners, with the SRAM views in both
# OUTLINE_MACROS, the SRAMs of the outline's RTL build, is set in its file.
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIB_FILES = $(foreach macro,$(OUTLINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS += $(foreach macro,$(OUTLINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/$(OUTLINE_SYNTH)/sbb.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export POST_SYNTH_TCL = $(FLOW_DIR)/hooks/synth.tcl

# floorplan
# floorplan.tcl runs twice: before the rows are made it sets DIE_AREA and
# CORE_AREA, and in macro placement it places macros, blockages and pins.
# Each outline's size is in its own file, and OUTLINE names the one built.
export OUTLINE ?= standard
include $(FLOW_DIR)/outline/$(OUTLINE).mk
export OUTLINE_ASPECT = 3 2
export CORE_MARGIN = 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_CHANNEL_MIN = 8
export MACRO_CHANNEL_DENSITY ?= 0.6
# most distance in um from a remap bank's address pins to the S1 registers
# that drive them, held where the remap banks stand two high in a column
export REMAP_S1_REACH = 30
# pins at least this far apart on one layer, a second layer where an edge is short
export PIN_SPACING = 0.8
export PIN_LAYERS_H = M4
export PIN_LAYERS_V = M5 M7
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/floorplan.tcl

# scan
export SCAN_CHAINS = 16
export SCAN_SKIP = u_clock_reset.*_sync.*

# power grid
# Power density in W/mm2 that the M8 and M9 mesh at half its pitch carries
# over a macro column: the 4 GB outlines' remap columns (a fakeram_256x64 at
# 2.5 mW), whose release layouts stayed well within the drop limit. An
# outline that names MACRO_POWER_FILE sets each column's pitch from it.
export MESH_MACRO_DENSITY = 3.56
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# pitch of the M6 straps that join the M5 straps to M7
export PDN_M6_PITCH ?= 5.4
export POST_PDN_TCL = $(FLOW_DIR)/hooks/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# spare cells
# The placement hook adds the groups once repair and legalization are done,
# in free space near each unit's cells, and legalizes them with every other
# cell locked. The register file and the control units get more groups for
# their cells than the datapath, since a change of function is likeliest
# there. A unit is its name, its weight and its instance patterns. Cover
# groups go last, where cells and the SRAMs' input pins, which the tree's
# hold repair buffers, are still beyond 0.8 of SPARE_DISTANCE from a group.
# Every standard cell must lie within SPARE_DISTANCE (um) of a group's
# centre. SPARE_GROUPS = 0 places the same netlist without spares, for
# comparison only, and the spare check then passes only without spares.
export SPARE_GROUPS ?= 40
export SPARE_COVER_GROUPS ?= 8
export SPARE_DISTANCE = 30
export SPARE_UNITS = {ports 1.5 {u_port0.* u_port1.*}} \
                     {registers 3 {u_regs.* u_axi_slave.* u_clock_reset.*}} \
                     {migration 1.5 {u_migration.* u_remap_table.*}} \
                     {filters 0.5 {u_occ_filter.*}} \
                     {throttle 1 {u_throttle.*}}
# The logic spares take the smallest sizes that the don't-use list allows.
export SPARE_CELLS = INVx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 \
                     NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 AOI21x1_ASAP7_75t_L 2 \
                     OAI21x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 \
                     SDFHx1_ASAP7_75t_L 2
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIES = 2
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/place.tcl
# Each stage's setup repair aims at its own margin in ps, which covers the
# fall from its estimate to the routed slack (scripts/stage_margins.py).
# The margins are set per outline, in its file.
export PLACE_CLOCK_GATES_SDC ?= $(PROJECT_DIR)/constraints/place_clock_gates.sdc

# clock tree
# The tree is built with ideal port budgets, and timing is repaired in the
# hook once the constraints have been read again against the built tree.
export TIMING_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW = 50
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf $(firstword $(CLOCK_BUFFERS)) \
                  -max_skew $(CTS_MAX_SKEW) -sink_clustering_enable -repair_clock_nets
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/global_route.tcl
# the hook repairs at global route, to its own margin
export SKIP_INCREMENTAL_REPAIR = 1
# least setup slack in ps at global route for detailed routing to go on
export GLOBAL_ROUTE_SLACK_FLOOR = -50
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/route.tcl
# The platform's decap cells carry M1 shapes, so the rows are filled ahead of
# detailed routing, which then routes around them.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_route.tcl

# post-route ECO on the extracted layout
export ECO_SETUP_MARGIN ?= 0
# setup slack that the ECO keeps when it gives SLVT cells back to LVT
export ECO_VT_MARGIN = 25
# window in ps to which the ECO sizes hold padding at both corners (0: off)
export ECO_PADDING_WINDOW ?= 0
# rounds of the ECO, each on the last one's routes extracted again
export ECO_ROUNDS ?= 1

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final.tcl
