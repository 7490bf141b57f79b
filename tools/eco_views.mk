# hand-off views of the ECO layout, written as the base layout's are in layout.mk
# This file comes before layout.mk, so it names the ECO's folders itself.

ECO_VIEWS_DIR := build/eco/views
ECO_VIEWS_RESULTS := $(ECO_VIEWS_DIR)/work/results/asap7/sbb/base

.PHONY: views-eco read-back-eco

STAMP_INPUTS_eco-views = build/eco/final/sbb.gds build/eco/final/sbb.odb constraints/func.sdc constraints/shift.sdc \
	scripts/openrcx.tcl scripts/hand_off.tcl tools/eco_views.mk
$(STAMPS)/eco-views.sha: build/eco/final/sbb.gds
views-eco: $(ECO_VIEWS_DIR)/sbb.lef
$(ECO_VIEWS_DIR)/sbb.lef: $(STAMPS)/eco-views.sha build/platform/config.mk
	test -x "$(LAYPNR)"
	rm -rf $(ECO_VIEWS_DIR)
	mkdir -p $(ECO_VIEWS_RESULTS)
	cp build/eco/final/sbb.odb $(ECO_VIEWS_RESULTS)/6_final.odb
	cp build/eco/final/sbb.spef $(ECO_VIEWS_RESULTS)/6_final.spef
	grep -v '^set_driving_cell' build/eco/final/sbb.sdc > $(ECO_VIEWS_RESULTS)/6_final.sdc
	for corner in $(call layout_setting,CORNERS); do \
	    $(LAYOUT_FLOW) WORK_HOME=$(CURDIR)/$(ECO_VIEWS_DIR)/work CORNERS=$$corner do-generate_abstract || exit 1; \
	    test -s $(ECO_VIEWS_RESULTS)/sbb_$$corner.lib || exit 1; \
	    { echo "/* Arcs through the SRAMs rest on their typical-only views, so their timing is an estimate. */"; \
	      cat $(ECO_VIEWS_RESULTS)/sbb_$$corner.lib; } > $(ECO_VIEWS_DIR)/sbb_$$corner.lib; \
	done
	OPENRCX_LEFS="$(HAND_OFF_LEFS)" OPENRCX_DEF=build/eco/final/sbb.def OPENRCX_VIAS=build/platform/setRC.tcl \
	OPENRCX_RULES=$(call layout_setting,RCX_RULES) OPENRCX_SPEF=$(ECO_VIEWS_DIR)/sbb.spef \
	    openroad -exit -no_init -no_splash -threads $(LAYOUT_CORES) scripts/openrcx.tcl > $(ECO_VIEWS_DIR)/openrcx.log 2>&1
	for corner in $(call layout_setting,CORNERS); do cp $(ECO_VIEWS_DIR)/sbb.spef $(ECO_VIEWS_DIR)/sbb_$$corner.spef; done
	rm $(ECO_VIEWS_DIR)/sbb.spef
	for mode in func shift; do \
	    env HAND_OFF_LEFS="$(HAND_OFF_LEFS)" HAND_OFF_LIBS="$(call layout_setting,SLOW_LIB_FILES)" \
	    HAND_OFF_DEF=build/eco/final/sbb.def HAND_OFF_SPEF=$(ECO_VIEWS_DIR)/sbb_slow.spef \
	    HAND_OFF_SDC=constraints/$$mode.sdc HAND_OFF_OUT=$(ECO_VIEWS_DIR)/sbb_$$mode.sdc \
	    $$(test $$mode = func && echo HAND_OFF_PG_NETLIST=$(ECO_VIEWS_DIR)/sbb_pg.v) \
	        openroad -exit -no_init -no_splash -threads $(LAYOUT_CORES) scripts/hand_off.tcl \
	        > $(ECO_VIEWS_DIR)/hand_off_$$mode.log 2>&1 || exit 1; \
	    test -s $(ECO_VIEWS_DIR)/sbb_$$mode.sdc || exit 1; \
	done
	cp build/eco/final/sbb.gds build/eco/final/sbb.v $(ECO_VIEWS_DIR)/
	cp $(ECO_VIEWS_RESULTS)/sbb.lef $@

# the same read-back as the base's views
read-back-eco: $(ECO_VIEWS_DIR)/sbb.lef
	$(MAKE) --no-print-directory read-back READ_BACK_VIEWS=$(ECO_VIEWS_DIR) READ_BACK_DIR=build/eco/read_back
