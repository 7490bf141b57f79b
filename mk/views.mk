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

# clock arrival at the port registers, one corner a session in sta
PORT_LATENCY_STA = sta -no_init -no_splash -exit scripts/port_latency.tcl

.PHONY: port-latency read-back-figures

port-latency: $(READ_BACK_VIEWS)/sbb.lef
	@mkdir -p $(READ_BACK_DIR)
	set -o pipefail; PORT_LATENCY_CORNER=SS PORT_LATENCY_LIBS="$(call checks_platform,SLOW_LIB_FILES)" \
	PORT_LATENCY_NETLIST=$(READ_BACK_VIEWS)/sbb.v PORT_LATENCY_SPEF=$(READ_BACK_VIEWS)/sbb_slow.spef \
	PORT_LATENCY_SDC=$(READ_BACK_VIEWS)/sbb_func.sdc \
	    $(PORT_LATENCY_STA) 2>&1 | grep -v 'timing group from output port' | tee $(READ_BACK_DIR)/port_latency_slow.txt
	set -o pipefail; PORT_LATENCY_CORNER=FF PORT_LATENCY_LIBS="$(call checks_platform,FAST_LIB_FILES)" \
	PORT_LATENCY_NETLIST=$(READ_BACK_VIEWS)/sbb.v PORT_LATENCY_SPEF=$(READ_BACK_VIEWS)/sbb_fast.spef \
	PORT_LATENCY_SDC=$(READ_BACK_VIEWS)/sbb_func.sdc \
	    $(PORT_LATENCY_STA) 2>&1 | grep -v 'timing group from output port' | tee $(READ_BACK_DIR)/port_latency_fast.txt

# The read-back's verdict lines, the pins of the layout that the views come
# from, the timing views' arc ranges and the port latencies in one file. It
# takes the logs of the last read-back as they stand.
PIN_TABLE_DEF ?= $(LAYOUT)/final/sbb.def

read-back-figures: port-latency
	set -o pipefail; { \
	    for part in gds macro_slow macro_fast netlist_func netlist_shift pg; do \
	        test -s $(READ_BACK_DIR)/$$part.log || { echo "read-back-figures: no $(READ_BACK_DIR)/$$part.log, run make read-back" >&2; exit 2; }; \
	        echo "## $$part"; grep -E '^(read_back|worst slack|tns)' $(READ_BACK_DIR)/$$part.log; \
	    done; \
	    echo "## pins of $(PIN_TABLE_DEF)"; \
	    python3 scripts/pin_table.py $(PIN_TABLE_DEF) || exit 1; \
	    echo "## timing views"; \
	    for corner in slow fast; do \
	        python3 scripts/lib_arc_range.py $(READ_BACK_VIEWS)/sbb_$$corner.lib cpy_cmd_valid || exit 1; \
	        python3 scripts/lib_arc_range.py $(READ_BACK_VIEWS)/sbb_$$corner.lib || exit 1; \
	        python3 scripts/lib_arc_range.py $(READ_BACK_VIEWS)/sbb_$$corner.lib --arc setup || exit 1; \
	    done; \
	    python3 scripts/lib_arc_range.py $(READ_BACK_VIEWS)/sbb_fast.lib --under $(READ_BACK_VIEWS)/sbb_slow.lib | tail -n 1 || exit 1; \
	    echo "## clock at the port registers"; \
	    cat $(READ_BACK_DIR)/port_latency_slow.txt $(READ_BACK_DIR)/port_latency_fast.txt; \
	} > $(READ_BACK_DIR)/figures.txt
	cat $(READ_BACK_DIR)/figures.txt
