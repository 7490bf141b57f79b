# layout stages: the OpenROAD flow scripts driven by laypnr
LAYPNR := $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_CORES ?= 4
LAYOUT_NETLIST ?= $(OUTLINE_SYNTH)/sbb.v
LAYOUT_SDC ?= constraints/func.sdc

# a variable of the run-time platform, as the flow sees it
layout_setting = $(strip $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/config.mk flow/outline/$(OUTLINE).mk \
	-f build/platform/config.mk --eval 'layout-print: ; @echo $$($(1))' layout-print))

FLOORPLAN_DIR := $(LAYOUT)/floorplan
PLACE_DIR := $(LAYOUT)/place
FLOORPLAN_RESULTS := $(FLOORPLAN_DIR)/results/asap7/sbb/base
PLACE_RESULTS := $(PLACE_DIR)/results/asap7/sbb/base

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OUTLINE=$(OUTLINE) \
	PLATFORM_DIR=$(CURDIR)/build/platform \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	REPAIR_SETTINGS_TCL=$(CURDIR)/tools/hooks/repair_settings.tcl

.PHONY: platform floorplan place

# run-time platform
STAMP_INPUTS_layout-platform = flow/platform.py flow/cells.mk flow/layer_rc.tcl
platform: build/platform/config.mk
build/platform/config.mk: $(STAMPS)/layout-platform.sha
	python3 flow/platform.py --kit $(FLOW_HOME)/platforms/asap7 --cells flow/cells.mk --out build/platform

# floorplan, scan swap and power grid, from the synthesized netlist
STAMP_INPUTS_layout-floorplan = $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/config.mk flow/outline/$(OUTLINE).mk flow/cells.mk \
	flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/checks.tcl \
	flow/hooks/synth.tcl flow/hooks/floorplan.tcl flow/hooks/pdn.tcl tools/layout.mk
$(LAYOUT_STAMPS)/layout-floorplan.sha: $(LAYOUT_NETLIST)
floorplan: $(FLOORPLAN_DIR)/sbb.odb
$(FLOORPLAN_DIR)/sbb.odb: $(LAYOUT_STAMPS)/layout-floorplan.sha build/platform/config.mk
	test -x "$(LAYPNR)"
	rm -rf $(FLOORPLAN_DIR)
	mkdir -p $(FLOORPLAN_RESULTS)
	cp $(LAYOUT_NETLIST) $(FLOORPLAN_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(FLOORPLAN_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(FLOORPLAN_DIR) do-1_synth do-floorplan
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(FLOORPLAN_DIR) 2_floorplan.odb.def
	cp $(FLOORPLAN_RESULTS)/2_floorplan.odb.def $(FLOORPLAN_DIR)/sbb.def
	cp $(FLOORPLAN_RESULTS)/2_floorplan.sdc $(FLOORPLAN_DIR)/sbb.sdc
	cp $(FLOORPLAN_RESULTS)/2_floorplan.odb $@

# global placement, scan stitching, repair and legalization
STAMP_INPUTS_layout-place = $(FLOORPLAN_DIR)/sbb.odb $(FLOORPLAN_DIR)/sbb.sdc flow/config.mk flow/outline/$(OUTLINE).mk scripts/check_spares.py \
	constraints/place_clock_gates.sdc constraints/place_clock_gates_8gb.sdc flow/scan_stitch.tcl flow/spares.tcl flow/checks.tcl flow/hooks/place.tcl \
	tools/hooks/repair_settings.tcl tools/layout.mk
$(LAYOUT_STAMPS)/layout-place.sha: $(FLOORPLAN_DIR)/sbb.odb
place: $(PLACE_DIR)/sbb.def
$(PLACE_DIR)/sbb.def: $(LAYOUT_STAMPS)/layout-place.sha build/platform/config.mk
	test -x "$(LAYPNR)"
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_RESULTS)
	cp $(FLOORPLAN_DIR)/sbb.odb $(PLACE_RESULTS)/2_floorplan.odb
	cp $(FLOORPLAN_DIR)/sbb.sdc $(PLACE_RESULTS)/2_floorplan.sdc
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(PLACE_DIR) do-place
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(PLACE_DIR) 3_place.odb.def 3_place.odb.v
	cp $(PLACE_RESULTS)/3_place.odb $(PLACE_DIR)/sbb.odb
	cp $(PLACE_RESULTS)/3_place.sdc $(PLACE_DIR)/sbb.sdc
	cp $(PLACE_RESULTS)/3_place.odb.v $(PLACE_DIR)/sbb.v
	cp $(PLACE_RESULTS)/3_place.odb.def $@
	python3 scripts/check_spares.py $@ --unused > $(PLACE_DIR)/spares.txt || { cat $(PLACE_DIR)/spares.txt; rm $@; exit 1; }

CTS_DIR := $(LAYOUT)/cts
CTS_RESULTS := $(CTS_DIR)/results/asap7/sbb/base

.PHONY: cts

# clock tree, SRAM clocks and timing repair at both corners
STAMP_INPUTS_layout-cts = $(PLACE_DIR)/sbb.odb $(PLACE_DIR)/sbb.sdc $(LAYOUT_SDC) flow/config.mk flow/outline/$(OUTLINE).mk \
	flow/checks.tcl flow/reports.tcl flow/hooks/pre_cts.tcl flow/hooks/cts.tcl tools/hooks/repair_settings.tcl tools/layout.mk
$(LAYOUT_STAMPS)/layout-cts.sha: $(PLACE_DIR)/sbb.def
cts: $(CTS_DIR)/sbb.def
$(CTS_DIR)/sbb.def: $(LAYOUT_STAMPS)/layout-cts.sha build/platform/config.mk
	test -x "$(LAYPNR)"
	rm -rf $(CTS_DIR)
	mkdir -p $(CTS_RESULTS)
	cp $(PLACE_DIR)/sbb.odb $(CTS_RESULTS)/3_place.odb
	cp $(PLACE_DIR)/sbb.sdc $(CTS_RESULTS)/3_place.sdc
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(CTS_DIR) do-cts
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(CTS_DIR) 4_cts.odb.def 4_cts.odb.v
	cp $(CTS_RESULTS)/4_cts.odb $(CTS_DIR)/sbb.odb
	cp $(CTS_RESULTS)/4_cts.sdc $(CTS_DIR)/sbb.sdc
	cp $(CTS_RESULTS)/4_cts.odb.v $(CTS_DIR)/sbb.v
	cp $(CTS_RESULTS)/4_cts.odb.def $@
	python3 scripts/check_spares.py $@ --reference $(PLACE_DIR)/sbb.def --unused --clock > $(CTS_DIR)/spares.txt || { cat $(CTS_DIR)/spares.txt; rm $@; exit 1; }

ROUTE_DIR := $(LAYOUT)/route
ROUTE_RESULTS := $(ROUTE_DIR)/results/asap7/sbb/base
ROUTE_REPORTS := $(ROUTE_DIR)/reports/asap7/sbb/base

.PHONY: route

# global routing with repair and antenna repair, fillers, detailed routing
STAMP_INPUTS_layout-route = $(CTS_DIR)/sbb.odb $(CTS_DIR)/sbb.sdc flow/config.mk flow/outline/$(OUTLINE).mk \
	flow/reports.tcl flow/checks.tcl flow/hooks/global_route.tcl flow/hooks/pre_route.tcl flow/hooks/route.tcl \
	tools/hooks/repair_settings.tcl tools/hooks/route_layers.tcl tools/layout.mk
$(LAYOUT_STAMPS)/layout-route.sha: $(CTS_DIR)/sbb.def
route: $(ROUTE_DIR)/sbb.def
$(ROUTE_DIR)/sbb.def: $(LAYOUT_STAMPS)/layout-route.sha build/platform/config.mk
	test -x "$(LAYPNR)"
	rm -rf $(ROUTE_DIR)
	mkdir -p $(ROUTE_RESULTS)
	cp $(CTS_DIR)/sbb.odb $(ROUTE_RESULTS)/4_cts.odb
	cp $(CTS_DIR)/sbb.sdc $(ROUTE_RESULTS)/4_cts.sdc
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(ROUTE_DIR) do-route
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(ROUTE_DIR) 5_route.odb.def
	cp $(ROUTE_RESULTS)/5_route.odb $(ROUTE_DIR)/sbb.odb
	cp $(ROUTE_RESULTS)/5_route.sdc $(ROUTE_DIR)/sbb.sdc
	@# laypnr writes no congestion report when global route ends with no overflow;
	@# the final table's total row then reads 0 / 0 / 0 and the markers are empty
	if [ -f $(ROUTE_REPORTS)/congestion.rpt ]; then \
	    cp $(ROUTE_REPORTS)/congestion.rpt $(ROUTE_DIR)/congestion.rpt; \
	elif grep -A 14 'GRT-0096' $(ROUTE_DIR)/logs/asap7/sbb/base/5_1_grt.log | grep -Eq '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +0 / +0 / +0$$'; then \
	    : > $(ROUTE_DIR)/congestion.rpt; \
	else \
	    echo "route: no congestion report and no overflow-free final table in 5_1_grt.log" >&2; exit 1; \
	fi
	cp $(ROUTE_RESULTS)/5_route.odb.def $@
	python3 scripts/check_spares.py $@ --reference $(PLACE_DIR)/sbb.def --unused --clock > $(ROUTE_DIR)/spares.txt || { cat $(ROUTE_DIR)/spares.txt; rm $@; exit 1; }

ECO_DIR := $(LAYOUT)/eco
# rounds of the ECO; an outline's file may set more (flow/config.mk gives the
# flow the same default)
ECO_ROUNDS ?= 1
ECO_RESULTS := $(ECO_DIR)/results/asap7/sbb/base

.PHONY: eco

# extraction of the routed layout by OpenRCX, then timing repair on it and
# routing of the nets that it touched
STAMP_INPUTS_layout-eco = $(ROUTE_DIR)/sbb.odb $(ROUTE_DIR)/sbb.sdc $(ROUTE_DIR)/sbb.def $(LAYOUT_SDC) flow/config.mk flow/outline/$(OUTLINE).mk \
	flow/eco.tcl flow/padding_window.tcl flow/reports.tcl flow/checks.tcl scripts/openrcx.tcl tools/hooks/repair_settings.tcl tools/layout.mk
$(LAYOUT_STAMPS)/layout-eco.sha: $(ROUTE_DIR)/sbb.def
eco: $(ECO_DIR)/sbb.odb
$(ECO_DIR)/sbb.odb: $(LAYOUT_STAMPS)/layout-eco.sha build/platform/config.mk
	test -x "$(LAYPNR)"
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS)
	OPENRCX_LEFS="$(call layout_setting,TECH_LEF) $(call layout_setting,SC_LEF) $(call layout_setting,ADDITIONAL_LEFS)" \
	OPENRCX_DEF=$(ROUTE_DIR)/sbb.def OPENRCX_VIAS=build/platform/setRC.tcl \
	OPENRCX_RULES=$(call layout_setting,RCX_RULES) OPENRCX_SPEF=$(ECO_DIR)/routed.spef \
	    openroad -exit -no_init -no_splash -threads $(LAYOUT_CORES) scripts/openrcx.tcl > $(ECO_DIR)/openrcx.log 2>&1
	cp $(ROUTE_DIR)/sbb.odb $(ECO_RESULTS)/5_route.odb
	cp $(ROUTE_DIR)/sbb.sdc $(ECO_RESULTS)/5_route.sdc
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(ECO_DIR) ECO_SPEF=$(CURDIR)/$(ECO_DIR)/routed.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	grep -q 'FLW-0960' $(ECO_DIR)/logs/asap7/sbb/base/5_4_eco.log
	@# further rounds start from the last one's routes, extracted again
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	    $(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(ECO_DIR) 5_eco.odb.def || exit 1; \
	    OPENRCX_LEFS="$(call layout_setting,TECH_LEF) $(call layout_setting,SC_LEF) $(call layout_setting,ADDITIONAL_LEFS)" \
	    OPENRCX_DEF=$(ECO_RESULTS)/5_eco.odb.def OPENRCX_VIAS=build/platform/setRC.tcl \
	    OPENRCX_RULES=$(call layout_setting,RCX_RULES) OPENRCX_SPEF=$(ECO_DIR)/routed_$$round.spef \
	        openroad -exit -no_init -no_splash -threads $(LAYOUT_CORES) scripts/openrcx.tcl > $(ECO_DIR)/openrcx_$$round.log 2>&1 || exit 1; \
	    mv $(ECO_RESULTS)/5_eco.odb $(ECO_RESULTS)/5_route.odb; mv $(ECO_RESULTS)/5_eco.sdc $(ECO_RESULTS)/5_route.sdc; \
	    rm -f $(ECO_RESULTS)/5_eco.odb.def; \
	    $(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(ECO_DIR) ECO_SPEF=$(CURDIR)/$(ECO_DIR)/routed_$$round.spef \
	        RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round run || exit 1; \
	    grep -q 'FLW-0960' $(ECO_DIR)/logs/asap7/sbb/base/5_4_eco_$$round.log || exit 1; \
	done
	cp $(ECO_RESULTS)/5_eco.sdc $(ECO_DIR)/sbb.sdc
	cp $(ECO_RESULTS)/5_eco.odb $@

FINAL_DIR := $(LAYOUT)/final
FINAL_RESULTS := $(FINAL_DIR)/results/asap7/sbb/base

.PHONY: final

# final report with extraction, netlist, DEF and the GDS merge
STAMP_INPUTS_layout-final = $(ECO_DIR)/sbb.odb $(ECO_DIR)/sbb.sdc flow/config.mk flow/outline/$(OUTLINE).mk \
	flow/reports.tcl flow/hooks/pre_final.tcl flow/hooks/final.tcl flow/gds_pins.py tools/layout.mk
$(LAYOUT_STAMPS)/layout-final.sha: $(ECO_DIR)/sbb.odb
final: $(FINAL_DIR)/sbb.gds
$(FINAL_DIR)/sbb.gds: $(LAYOUT_STAMPS)/layout-final.sha build/platform/config.mk
	test -x "$(LAYPNR)"
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_RESULTS)
	cp $(ECO_DIR)/sbb.odb $(FINAL_RESULTS)/5_route.odb
	cp $(ECO_DIR)/sbb.sdc $(FINAL_RESULTS)/5_route.sdc
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(FINAL_DIR) do-finish
	$(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(FINAL_DIR) do-gds
	klayout -b -r flow/gds_pins.py -rd gds=$(FINAL_RESULTS)/6_final.gds
	cp $(FINAL_RESULTS)/6_final.odb $(FINAL_DIR)/sbb.odb
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DIR)/sbb.def
	python3 scripts/check_spares.py $(FINAL_DIR)/sbb.def --reference $(PLACE_DIR)/sbb.def --unused --clock > $(FINAL_DIR)/spares.txt || { cat $(FINAL_DIR)/spares.txt; exit 1; }
	cp $(FINAL_RESULTS)/6_final.v $(FINAL_DIR)/sbb.v
	cp $(FINAL_RESULTS)/6_final.sdc $(FINAL_DIR)/sbb.sdc
	cp $(FINAL_RESULTS)/6_final.spef $(FINAL_DIR)/sbb.spef
	cp $(FINAL_RESULTS)/6_final.gds $@

VIEWS_DIR := $(LAYOUT)/views
HAND_OFF_LEFS = $(call layout_setting,TECH_LEF) $(call layout_setting,SC_LEF) $(call layout_setting,ADDITIONAL_LEFS)
VIEWS_RESULTS := $(VIEWS_DIR)/work/results/asap7/sbb/base

.PHONY: views

# Hand-off views. Each corner's timing model is written in a session of its
# own, with that corner alone loaded, and from constraints without the
# driving cells, which the model would otherwise count into every arc. The
# platform's extraction rules have one corner, so both corners' SPEF are the
# same OpenRCX extraction. Each mode's constraints are written out resolved
# against the routed tree, without the sign-off helper that they source.
STAMP_INPUTS_layout-views = $(FINAL_DIR)/sbb.gds $(FINAL_DIR)/sbb.odb constraints/func.sdc constraints/shift.sdc \
	scripts/openrcx.tcl scripts/hand_off.tcl tools/layout.mk
$(LAYOUT_STAMPS)/layout-views.sha: $(FINAL_DIR)/sbb.gds
views: $(VIEWS_DIR)/sbb.lef
$(VIEWS_DIR)/sbb.lef: $(LAYOUT_STAMPS)/layout-views.sha build/platform/config.mk
	test -x "$(LAYPNR)"
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_RESULTS)
	cp $(FINAL_DIR)/sbb.odb $(VIEWS_RESULTS)/6_final.odb
	cp $(FINAL_DIR)/sbb.spef $(VIEWS_RESULTS)/6_final.spef
	grep -v '^set_driving_cell' $(FINAL_DIR)/sbb.sdc > $(VIEWS_RESULTS)/6_final.sdc
	for corner in $(call layout_setting,CORNERS); do \
	    $(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(VIEWS_DIR)/work CORNERS=$$corner do-generate_abstract || exit 1; \
	    test -s $(VIEWS_RESULTS)/sbb_$$corner.lib || exit 1; \
	    cp $(VIEWS_RESULTS)/sbb_$$corner.lib $(VIEWS_DIR)/sbb_$$corner.lib; \
	done
	for corner in $(call layout_setting,CORNERS); do \
	    { echo "/* Arcs through the SRAMs rest on their typical-only views, so their timing is an estimate. */"; \
	      cat $(VIEWS_RESULTS)/sbb_$$corner.lib; } > $(VIEWS_DIR)/sbb_$$corner.lib; \
	done
	OPENRCX_LEFS="$(HAND_OFF_LEFS)" OPENRCX_DEF=$(FINAL_DIR)/sbb.def OPENRCX_VIAS=build/platform/setRC.tcl \
	OPENRCX_RULES=$(call layout_setting,RCX_RULES) OPENRCX_SPEF=$(VIEWS_DIR)/sbb.spef \
	    openroad -exit -no_init -no_splash -threads $(LAYOUT_CORES) scripts/openrcx.tcl > $(VIEWS_DIR)/openrcx.log 2>&1
	for corner in $(call layout_setting,CORNERS); do cp $(VIEWS_DIR)/sbb.spef $(VIEWS_DIR)/sbb_$$corner.spef; done
	rm $(VIEWS_DIR)/sbb.spef
	for mode in func shift; do \
	    env HAND_OFF_LEFS="$(HAND_OFF_LEFS)" HAND_OFF_LIBS="$(call layout_setting,SLOW_LIB_FILES)" \
	    HAND_OFF_DEF=$(FINAL_DIR)/sbb.def HAND_OFF_SPEF=$(VIEWS_DIR)/sbb_slow.spef \
	    HAND_OFF_SDC=constraints/$$mode.sdc HAND_OFF_OUT=$(VIEWS_DIR)/sbb_$$mode.sdc \
	    $$(test $$mode = func && echo HAND_OFF_PG_NETLIST=$(VIEWS_DIR)/sbb_pg.v) \
	        openroad -exit -no_init -no_splash -threads $(LAYOUT_CORES) scripts/hand_off.tcl \
	        > $(VIEWS_DIR)/hand_off_$$mode.log 2>&1 || exit 1; \
	    test -s $(VIEWS_DIR)/sbb_$$mode.sdc || exit 1; \
	done
	cp $(FINAL_DIR)/sbb.gds $(FINAL_DIR)/sbb.v $(VIEWS_DIR)/
	cp $(VIEWS_RESULTS)/sbb.lef $@

PICTURE_DIR := $(LAYOUT)/pictures
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call layout_setting,TECH_LEF) \
	$(call layout_setting,SC_LEF) $(call layout_setting,ADDITIONAL_LEFS)" \
	openroad -exit -no_init -no_splash -threads $(LAYOUT_CORES) scripts/layout_picture.tcl

.PHONY: picture

# final layout, placement and global-route congestion
picture: $(PICTURE_DIR)/final.png $(PICTURE_DIR)/placement.png $(PICTURE_DIR)/spares.png $(PICTURE_DIR)/congestion.png
$(PICTURE_DIR)/final.png: $(FINAL_DIR)/sbb.gds scripts/layout_picture.tcl
	mkdir -p $(@D)
	PICTURE_VIEW=layout PICTURE_DEF=$(FINAL_DIR)/sbb.def PICTURE_OUT=$@ $(PICTURE)
$(PICTURE_DIR)/placement.png: $(PLACE_DIR)/sbb.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	PICTURE_VIEW=placement PICTURE_DEF=$(PLACE_DIR)/sbb.def PICTURE_OUT=$@ $(PICTURE)
$(PICTURE_DIR)/spares.png: $(FINAL_DIR)/sbb.gds scripts/layout_picture.tcl
	mkdir -p $(@D)
	PICTURE_VIEW=spares PICTURE_DEF=$(FINAL_DIR)/sbb.def PICTURE_OUT=$@ $(PICTURE)
$(PICTURE_DIR)/congestion.png: $(ROUTE_DIR)/sbb.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	PICTURE_VIEW=congestion PICTURE_DEF=$(ROUTE_DIR)/sbb.def PICTURE_MARKERS=$(ROUTE_DIR)/congestion.rpt \
	    PICTURE_OUT=$@ $(PICTURE)

.PHONY: power-sources

# feed points of the IR drop check, written into the sign-off configuration
power-sources: $(FINAL_DIR)/sbb.gds
	python3 scripts/bump_sources.py $(FINAL_DIR)/sbb.def --config $(CONFIG)

# Every stage to GDS, the hand-off views and the project's own checks, then
# the whole sign-off run, which records its figures. Nothing heavy may run
# beside it, since it takes about 20 minutes and up to 36 GB. The layer RC correlation is open
# (signoff/pending), so its result is printed and does not stop the target.
signoff-outline: $(FINAL_DIR)/sbb.gds views checks
	signoff run $(CONFIG) --record
	-$(MAKE) --no-print-directory rc-correlation
