# checks of the layout that sign-off does not make
#
# They run on the routed layout by default. On the placed one, for example:
#   make checks CHECKS_LAYOUT=build/sbb/place CHECKS_PARASITICS=estimate

CHECKS_LAYOUT ?= $(LAYOUT)/final
CHECKS_DEF ?= $(CHECKS_LAYOUT)/sbb.def
CHECKS_NETLIST ?= $(CHECKS_LAYOUT)/sbb.v
CHECKS_PARASITICS ?= extract
CHECKS_DIR ?= $(LAYOUT)/checks
CHECKS_TIMEOUT ?= 3600
CHECKS_THREADS ?= 4
CHECKS_SDC ?= constraints/func.sdc
CHECKS_BENCH ?= tb/sbb_tb_pkg.sv tb/sbb_tb.sv
CHECKS_INCLUDE ?= tb
CHECKS_DEFINES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"].get("defines", [])))')

# a variable of the run-time platform, as the layout flow sees it
checks_platform = $(strip $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/config.mk \
    -f build/platform/config.mk --eval 'checks-print: ; @echo $$($(1))' checks-print))

CHECKS_LEFS = $(call checks_platform,TECH_LEF) $(call checks_platform,SC_LEF) $(call checks_platform,ADDITIONAL_LEFS)
CHECKS_RC = $(call checks_platform,SET_RC_TCL)
CHECKS_RCX = $(call checks_platform,RCX_RULES)
CHECKS_MACRO_LIBS = $(call checks_platform,MACRO_LIB_FILES)

# check-idle-power and check-stage-margins are defined in tools/
CHECKS = check-dont-use check-slvt-share check-clock-skew check-scan-shift check-idle-power check-stage-margins

.PHONY: checks $(CHECKS)

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECKS)"

# no cell of the installed kit's don't-use list, but for the scan flops, the
# clock gate and the kit's fill cells (scripts/check_dont_use.py)
KIT_CONFIG ?= $(FLOW_HOME)/platforms/asap7/config.mk

check-dont-use: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/check_dont_use.py $(CHECKS_NETLIST) --kit-config $(KIT_CONFIG) \
	    --scan-pairs "$(call checks_platform,SCAN_FLOP_PAIRS)" \
	    --clock-gate "$(call checks_platform,CLOCK_GATE_CELL)" \
	    --fill "$(call checks_platform,FILL_CELLS)" | tee $(CHECKS_DIR)/dont_use.log

check-slvt-share: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/slvt_share.py $(CHECKS_DEF) \
	    --limit $(call checks_platform,SLVT_MAX_PERCENT) | tee $(CHECKS_DIR)/slvt_share.log

# The slow corner's session extracts the parasitics and the fast one reads them.
CLOCK_SKEW_SPEF = $(CHECKS_DIR)/clock_skew/sbb.spef
clock_skew_run = CLOCK_SKEW_DEF=$(CHECKS_DEF) \
	CLOCK_SKEW_LEFS="$(CHECKS_LEFS)" \
	CLOCK_SKEW_CORNER=$(1) \
	CLOCK_SKEW_LIBS="$(call checks_platform,$(2)) $(CHECKS_MACRO_LIBS)" \
	CLOCK_SKEW_SDC=$(CHECKS_SDC) \
	CLOCK_SKEW_RC=$(CHECKS_RC) \
	CLOCK_SKEW_RCX=$(CHECKS_RCX) \
	CLOCK_SKEW_PARASITICS=$(3) \
	CLOCK_SKEW_SPEF=$(CLOCK_SKEW_SPEF) \
	timeout $(CHECKS_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) \
	    scripts/clock_skew.tcl 2>&1 | tee $(CHECKS_DIR)/clock_skew_$(1).log

check-clock-skew: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)/clock_skew
	rm -f $(CLOCK_SKEW_SPEF)
	set -o pipefail; \
	$(call clock_skew_run,slow,WC_NLDM_LIB_FILES,$(CHECKS_PARASITICS)); slow=$$?; \
	$(call clock_skew_run,fast,BC_NLDM_LIB_FILES,$(if $(filter extract,$(CHECKS_PARASITICS)),spef,$(CHECKS_PARASITICS))); \
	fast=$$?; test $$slow -eq 0 && test $$fast -eq 0

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/scan_shift.py $(CHECKS_NETLIST) --work $(CHECKS_DIR)/scan_shift \
	    --timeout $(CHECKS_TIMEOUT) | tee $(CHECKS_DIR)/scan_shift.log

# Power by class, unit and register bank on the workload window. It reads the
# dump and the extraction that check-idle-power leaves in its folder, so that
# check runs first. It is not one of CHECKS. POWER_WINDOW=drain takes the
# drain window of power-drain instead, which must then run first.
POWER_WINDOW ?= workload
ifeq ($(POWER_WINDOW),drain)
POWER_BREAKDOWN_INPUTS ?= $(CHECKS_DIR)/power_drain
POWER_BREAKDOWN_DUMP = holdfull
POWER_BREAKDOWN_PREFIX = drain
POWER_BREAKDOWN_OUT = $(CHECKS_DIR)/power_breakdown_drain
else
POWER_BREAKDOWN_INPUTS ?= $(CHECKS_DIR)/idle_power
POWER_BREAKDOWN_DUMP = workload
POWER_BREAKDOWN_PREFIX = power
POWER_BREAKDOWN_OUT = $(CHECKS_DIR)/power_breakdown
endif

.PHONY: power-breakdown

power-breakdown: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/power_breakdown.py \
	    --def $(CHECKS_DEF) \
	    --lefs $(CHECKS_LEFS) \
	    --libs $(call checks_platform,TC_NLDM_LIB_FILES) $(CHECKS_MACRO_LIBS) \
	    --sdc $(CHECKS_SDC) \
	    --spef $(POWER_BREAKDOWN_INPUTS)/sbb.spef \
	    --vcd $(POWER_BREAKDOWN_INPUTS)/$(POWER_BREAKDOWN_DUMP).window.vcd \
	    --window-log $(POWER_BREAKDOWN_INPUTS)/$(POWER_BREAKDOWN_DUMP).log \
	    --window-prefix $(POWER_BREAKDOWN_PREFIX) \
	    --out $(POWER_BREAKDOWN_OUT) \
	    --threads $(CHECKS_THREADS) \
	    --timeout $(CHECKS_TIMEOUT) | tee $(POWER_BREAKDOWN_OUT).log

# Standard-cell power over a drain that fills and replays both ports' hold
# queues, found in the bench's holdfull run, with the workload figure's
# simulator, extraction and corner. It is not one of CHECKS and sets no limit.
DRAIN_SEED ?= 4

.PHONY: power-drain

power-drain: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/drain_power.py $(CHECKS_NETLIST) \
	    --def $(CHECKS_DEF) \
	    --lefs $(CHECKS_LEFS) \
	    --libs $(call checks_platform,TC_NLDM_LIB_FILES) $(CHECKS_MACRO_LIBS) \
	    --sdc $(CHECKS_SDC) \
	    --rc $(CHECKS_RC) \
	    --rcx $(CHECKS_RCX) \
	    --parasitics $(CHECKS_PARASITICS) \
	    --bench $(CHECKS_BENCH) \
	    --include $(CHECKS_INCLUDE) \
	    --simulator '$(CHECKS_SIMULATOR)' \
	    --seed $(DRAIN_SEED) \
	    --work $(CHECKS_DIR)/power_drain \
	    --threads $(CHECKS_THREADS) \
	    --timeout $(CHECKS_TIMEOUT) | tee $(CHECKS_DIR)/power_drain.log

# The worst setup path at the slow corner on the parasitics of the flow's final
# report and on OpenRCX's extraction of the same layout, stage by stage.
PATH_COMPARE_SPEF ?= $(CHECKS_LAYOUT)/sbb.spef

.PHONY: path-compare

path-compare: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/path_compare.py \
	    --def $(CHECKS_DEF) \
	    --lefs $(CHECKS_LEFS) \
	    --libs $(call checks_platform,SLOW_LIB_FILES) \
	    --sdc $(CHECKS_SDC) \
	    --flow-spef $(PATH_COMPARE_SPEF) \
	    --vias $(CHECKS_RC) \
	    --rules $(CHECKS_RCX) \
	    --work $(CHECKS_DIR)/path_compare \
	    --threads $(CHECKS_THREADS) \
	    --timeout $(CHECKS_TIMEOUT) | tee $(CHECKS_DIR)/path_compare.log

# Sign-off's DRC on further --seed draws of its windows, one run at a time,
# then every draw's windows and results beside the last whole run's. The runs
# take the layout as it stands and build no stage.
DRC_SEEDS ?= 2 3 4
DRC_CORES ?= 4
DRC_RUN ?= build/signoff/$(basename $(notdir $(CONFIG)))
DRC_OUT ?= $(LAYOUT)/drc_seed
DRC_GDS ?= $(LAYOUT)/final/sbb.gds

.PHONY: drc-seeds

drc-seeds:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for seed in $(DRC_SEEDS); do \
	    signoff run $(CONFIG) --only drc --seed $$seed --out $(DRC_OUT)_$$seed -j $(DRC_CORES) \
	        || failed="$$failed $$seed"; \
	done; \
	set -o pipefail; python3 scripts/drc_draws.py --gds $(DRC_GDS) --table $(CHECKS_DIR)/drc_draws.csv \
	    $(if $(wildcard $(DRC_RUN)/report.json),signoff=$(DRC_RUN)) \
	    $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_OUT)_$(seed)) | tee $(CHECKS_DIR)/drc_draws.log \
	    || failed="$$failed draws"; \
	if [ -n "$$failed" ]; then echo "drc-seeds failed:$$failed"; exit 1; fi

# worst port slack by interface, from the last whole sign-off run
PORT_SLACK_RUN ?= build/signoff/$(basename $(notdir $(CONFIG)))

.PHONY: port-slack

port-slack:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/port_slack.py $(PORT_SLACK_RUN)/timing/func | tee $(CHECKS_DIR)/port_slack.txt

# static IR drop by column and setup slack by path class, from the last whole
# sign-off run
IR_SUPPLY ?= 0.7

.PHONY: ir-columns ir-sources path-classes

ir-columns: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/ir_columns.py $(PORT_SLACK_RUN)/ir --def $(LAYOUT)/final/sbb.def \
	    --lefs $(call checks_platform,ADDITIONAL_LEFS) --supply $(IR_SUPPLY) | tee $(CHECKS_DIR)/ir_columns.txt

# each column's power, worst pin and nearest feed point, and the bumps over
# the columns, from the same run
ir-sources: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/ir_sources.py $(PORT_SLACK_RUN) --config $(CONFIG) --def $(LAYOUT)/final/sbb.def \
	    --lefs $(call checks_platform,ADDITIONAL_LEFS) --supply $(IR_SUPPLY) | tee $(CHECKS_DIR)/ir_sources.txt

path-classes:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; for corner in SS FF; do \
	    python3 scripts/path_classes.py $(PORT_SLACK_RUN)/timing/func/$$corner/sta.tsv --check setup || exit 1; \
	    python3 scripts/path_classes.py $(PORT_SLACK_RUN)/timing/func/$$corner/sta.tsv --check hold || exit 1; \
	done | tee $(CHECKS_DIR)/path_classes.txt

# Static IR drop by column with the grid built again on the routed layout by
# the flow's grid script and hook, for a trial of a grid change without
# placement and routing. Instances' power and the feed points come from a
# sign-off run, resistances from the kit. A grid setting given on the command
# line, for example PDN_M6_PITCH=5.4, takes the place of the outline's.
IR_TRIAL_SETTINGS = PDN_M6_PITCH MACRO_ROWS_HALO_X MESH_MACRO_DENSITY MACRO_POWER_FILE
IR_TRIAL_OUT ?= $(CHECKS_DIR)/ir_trial
ir_trial_setting = $(if $(filter command line,$(origin $(1))),$($(1)),$(call checks_platform,$(1)))

.PHONY: ir-trial

ir-trial: | build/platform/config.mk
	@mkdir -p $(IR_TRIAL_OUT)
	$(foreach name,$(IR_TRIAL_SETTINGS),$(name)='$(call ir_trial_setting,$(name))') \
	python3 scripts/ir_trial.py $(PORT_SLACK_RUN) --config $(CONFIG) --def $(LAYOUT)/final/sbb.def \
	    --lefs $(CHECKS_LEFS) --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    --grid $(call checks_platform,PDN_TCL) --hook $(call checks_platform,POST_PDN_TCL) \
	    --supply $(IR_SUPPLY) --out $(IR_TRIAL_OUT) --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)
	set -o pipefail; python3 scripts/ir_columns.py $(IR_TRIAL_OUT) --def $(LAYOUT)/final/sbb.def \
	    --lefs $(call checks_platform,ADDITIONAL_LEFS) --supply $(IR_SUPPLY) | tee $(IR_TRIAL_OUT)/ir_columns.txt
