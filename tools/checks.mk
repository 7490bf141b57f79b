# idle power check: the bench runs in poppy, the rest as in mk/checks.mk

# The bench's clock is design.json's period, as sign-off runs it.
CHECKS_SIMULATOR ?= poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --top {top} -f {files} $(BENCH_PERIOD)

.PHONY: check-idle-power

check-idle-power: | build/platform/config.mk
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/idle_power.py $(CHECKS_NETLIST) \
	    --def $(CHECKS_DEF) \
	    --lefs $(CHECKS_LEFS) \
	    --libs $(call checks_platform,TC_NLDM_LIB_FILES) $(CHECKS_MACRO_LIBS) \
	    --sdc $(CHECKS_SDC) \
	    --rc $(CHECKS_RC) \
	    --rcx $(CHECKS_RCX) \
	    --parasitics $(CHECKS_PARASITICS) \
	    --bench $(CHECKS_BENCH) \
	    --include $(CHECKS_INCLUDE) \
	    $(if $(strip $(CHECKS_DEFINES)),--defines $(CHECKS_DEFINES)) \
	    --simulator '$(CHECKS_SIMULATOR)' \
	    --work $(CHECKS_DIR)/idle_power \
	    --threads $(CHECKS_THREADS) \
	    --timeout $(CHECKS_TIMEOUT) | tee $(CHECKS_DIR)/idle_power.log

# stage margins against the routed layout, timed in laypnr, which alone
# reads its databases
.PHONY: check-stage-margins rc-correlation route-compare

check-stage-margins: $(LAYOUT)/eco/sbb.odb
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; OPENROAD_EXE=$(LAYPNR) python3 scripts/stage_margins.py --work $(CHECKS_DIR)/stage_margins \
	    --build $(LAYOUT) --record runs/stage_margins$(OUTLINE_SUFFIX).csv --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT) \
	    | tee $(CHECKS_DIR)/stage_margins.log

# Global-route wire delay of the worst-slack nets against OpenRCX: the flow's
# estimate first, then laypnr's estimate from the extraction rules and its
# estimate from gcell centres, as OpenROAD makes it.
rc-correlation: $(LAYOUT)/eco/sbb.odb
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; OPENROAD_EXE=$(LAYPNR) python3 scripts/rc_correlation.py --work $(CHECKS_DIR)/rc_correlation \
	    --build $(LAYOUT) --record runs/rc_correlation$(OUTLINE_SUFFIX).csv --estimate flow=build/platform/setRC.tcl \
	    --estimate rules=tools/estimate_rules.tcl --estimate centres=tools/estimate_centres.tcl \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT) | tee $(CHECKS_DIR)/rc_correlation.log

# Global against detailed routes of the correlation's nets, with the flow's
# estimate redone in laypnr. It takes the layout as it stands and builds no
# stage, and the script refuses a table made from other databases.
route-compare:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; OPENROAD_EXE=$(LAYPNR) python3 scripts/route_compare.py --work $(CHECKS_DIR)/route_compare \
	    --correlation $(CHECKS_DIR)/rc_correlation --table runs/rc_correlation.csv \
	    --record runs/route_compare.csv --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT) \
	    | tee $(CHECKS_DIR)/route_compare.log

# Worst setup endpoints of the placed layout by unit, with ideal clocks at
# the slow corner, as placement repairs them. It builds no stage.
TRIAL_MARGIN ?= $(call checks_platform,PLACE_SETUP_MARGIN)
TRIAL_COUNT ?= 3000

.PHONY: trial-paths

trial-paths:
	@mkdir -p $(CHECKS_DIR)
	test -s $(LAYOUT)/place/sbb.odb
	TRIAL_LIBS="$(call checks_platform,SLOW_LIB_FILES)" TRIAL_RC=$(CHECKS_RC) TRIAL_DB=$(LAYOUT)/place/sbb.odb \
	TRIAL_SDC=$(LAYOUT)/place/sbb.sdc TRIAL_COUNT=$(TRIAL_COUNT) TRIAL_OUT=$(CHECKS_DIR)/trial_paths.txt \
	    $(LAYPNR) -exit -no_init -threads $(CHECKS_THREADS) scripts/trial_paths.tcl > $(CHECKS_DIR)/trial_paths.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/trial_paths.log; exit 1; }
	python3 scripts/trial_paths.py $(CHECKS_DIR)/trial_paths.txt --margin $(TRIAL_MARGIN) | tee $(CHECKS_DIR)/trial_paths.rpt

.PHONY: trial-route

trial-route:
	@mkdir -p $(CHECKS_DIR)
	test -s $(LAYOUT)/place/sbb.odb
	TRIAL_DB=$(LAYOUT)/place/sbb.odb TRIAL_FASTROUTE=build/platform/fastroute.tcl \
	TRIAL_CONGESTION=$(CHECKS_DIR)/trial_route.rpt \
	MIN_ROUTING_LAYER=$(call checks_platform,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call checks_platform,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call checks_platform,MIN_CLK_ROUTING_LAYER) \
	    $(LAYPNR) -exit -no_init -threads $(CHECKS_THREADS) scripts/trial_route.tcl > $(CHECKS_DIR)/trial_route.log 2>&1; \
	status=$$?; grep -E 'GRT-0(096|101|102|103|119)|FLW-0961|Total|overflow' $(CHECKS_DIR)/trial_route.log | tail -n 14; exit $$status
