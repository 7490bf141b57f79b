# hand-off views read back by the tools that take them

READ_BACK_DIR ?= $(LAYOUT)/read_back
READ_BACK_VIEWS ?= $(LAYOUT)/views
READ_BACK_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/read_back.tcl
READ_BACK_STA = sta -no_init -no_splash -exit scripts/read_back.tcl

.PHONY: read-back

read-back: $(READ_BACK_VIEWS)/sbb.lef
	@mkdir -p $(READ_BACK_DIR)
	set -o pipefail; klayout -b -r scripts/read_back_gds.py -rd gds=$(READ_BACK_VIEWS)/sbb.gds \
	    -rd lef=$(READ_BACK_VIEWS)/sbb.lef 2>&1 | tee $(READ_BACK_DIR)/gds.log
	set -o pipefail; for corner in slow fast; do \
	    READ_BACK_PART=macro READ_BACK_LEFS="$(call checks_platform,TECH_LEF) $(READ_BACK_VIEWS)/sbb.lef" \
	    READ_BACK_LIB=$(READ_BACK_VIEWS)/sbb_$$corner.lib READ_BACK_TOP=$(READ_BACK_DIR)/top_$$corner.v \
	        $(READ_BACK_OPENROAD) 2>&1 | tee $(READ_BACK_DIR)/macro_$$corner.log || exit 1; \
	done
	set -o pipefail; for mode in func shift; do \
	    READ_BACK_PART=netlist READ_BACK_LIBS="$(call checks_platform,SLOW_LIB_FILES)" \
	    READ_BACK_NETLIST=$(READ_BACK_VIEWS)/sbb.v READ_BACK_SPEF=$(READ_BACK_VIEWS)/sbb_slow.spef \
	    READ_BACK_SDC=$(READ_BACK_VIEWS)/sbb_$$mode.sdc \
	        $(READ_BACK_STA) 2>&1 | tee $(READ_BACK_DIR)/netlist_$$mode.log || exit 1; \
	done
	set -o pipefail; python3 scripts/read_back_pg.py $(READ_BACK_VIEWS)/sbb_pg.v --netlist $(READ_BACK_VIEWS)/sbb.v \
	    --lefs $(CHECKS_LEFS) --work $(READ_BACK_DIR)/pg 2>&1 | tee $(READ_BACK_DIR)/pg.log
