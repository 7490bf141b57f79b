# bench runs in poppy: every listed run, a short four-state run and random start states

BENCH_DIR := build/bench$(DESIGN_SUFFIX)
BENCH_MODELS := $(BENCH_DIR)/models
BENCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_STARTS ?= 1 2 3
BENCH_PERIOD := +period_ns=$(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_MACROS := $(call design_field,macros)
POPPY_SIM := poppy sim -nospecify --timescale 1ns/1ps --top sbb_tb
POPPY_BENCH := $(POPPY_SIM) -f $(BENCH_DIR)/files.f

# a run passes when its last line is BENCH PASS, nothing says BENCH FAIL and the simulator exits 0
define bench_run
$(POPPY_BENCH) $(1) > $(2) 2>&1; status=$$?; \
last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^port ' -e '^ *$$' $(2) | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then \
  echo "pass  $(1)"; \
else \
  echo "FAIL  $(1)  ($(2): $$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' $(2) || echo "$$last"))"; fails=$$((fails + 1)); \
fi
endef

.PHONY: bench-fast xcheck random-start copy-issue-assert

# run-time copies of the kit's models; the fakeram models OR a write into the old word, which is corrected here
$(BENCH_MODELS)/fakeram%.v: $(BENCH_KIT)/fakeram%.v
	mkdir -p $(BENCH_MODELS)
	sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "$<: write not corrected"; rm -f $@; exit 1; }

$(BENCH_MODELS)/cells.v: $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(BENCH_MODELS)
	cp $< $@

# the design description's defines, for the sources and the bench alike
$(BENCH_DIR)/files.f: $(DESIGN) $(BENCH_MODELS)/cells.v $(foreach macro,$(BENCH_MACROS),$(BENCH_MODELS)/$(macro).v)
	python3 -c 'import json; d = json.load(open("$(DESIGN)")); b = d["bench"]; \
	  defines = d.get("defines", []) + [n for n in b.get("defines", []) if n not in d.get("defines", [])]; \
	  print("\n".join(["+define+" + n for n in defines] + d["files"] + ["$(BENCH_MODELS)/cells.v"] \
	  + ["$(BENCH_MODELS)/" + m + ".v" for m in d["macros"]] + ["+incdir+" + i for i in b["inc"]] + b["files"]))' > $@

$(BENCH_DIR)/runs.txt: $(DESIGN)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $@
	test -s $@

bench-fast: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt
	@fails=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '._'); \
	  seed=$$(echo "$$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  $(call bench_run,--seed $${seed:-1} $$run $(BENCH_PERIOD),$(BENCH_DIR)/fast.$$name.log); \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$fails

xcheck: $(BENCH_DIR)/files.f
	@fails=0; \
	$(call bench_run,--seed 1 +test=xcheck +seed=1 $(BENCH_PERIOD),$(BENCH_DIR)/xcheck.log); \
	exit $$fails

random-start: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt
	@fails=0; \
	for start in $(BENCH_STARTS); do \
	  while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' '._'); \
	    $(call bench_run,--seed $$start --two-state=random:$$start --two-state-module sbb $$run $(BENCH_PERIOD),$(BENCH_DIR)/start$$start.$$name.log); \
	  done < $(BENCH_DIR)/runs.txt; \
	done; \
	exit $$fails

# The copy issue assertion is shown to fire once. The migrate run must pass on
# the RTL and fail on the assertion in a copy whose flag takes the next
# generation's count inverted, which breaks the flag in every drain.
ASSERT_DIR := build/assert
ASSERT_RUN := --seed 3 +test=migrate +seed=3 $(BENCH_PERIOD)
ASSERT_SCOPE := u_migration.copy_issue_is_exit

copy-issue-assert: $(BENCH_DIR)/files.f
	rm -rf $(ASSERT_DIR)
	mkdir -p $(ASSERT_DIR)/rtl
	cp rtl/*.sv $(ASSERT_DIR)/rtl/
	sed -i 's/& gen_idle_next\[!cur_gen\];/\& !gen_idle_next[!cur_gen];/' $(ASSERT_DIR)/rtl/sbb_migration.sv
	diff rtl/sbb_migration.sv $(ASSERT_DIR)/rtl/sbb_migration.sv > $(ASSERT_DIR)/mutation.diff; test $$? -eq 1
	test $$(grep -c '^>' $(ASSERT_DIR)/mutation.diff) -eq 1
	cat $(ASSERT_DIR)/mutation.diff
	sed 's|^rtl/|$(ASSERT_DIR)/rtl/|' $(BENCH_DIR)/files.f > $(ASSERT_DIR)/files.f
	@fails=0; \
	$(call bench_run,$(ASSERT_RUN),$(ASSERT_DIR)/original.log); \
	$(POPPY_SIM) -f $(ASSERT_DIR)/files.f $(ASSERT_RUN) > $(ASSERT_DIR)/mutated.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'ProcAssertFail' $(ASSERT_DIR)/mutated.log \
	    && grep -q 'Scope: .*$(ASSERT_SCOPE)$$' $(ASSERT_DIR)/mutated.log; then \
	  echo "pass  assertion fired on the mutated flag, exit status $$status"; \
	else \
	  echo "FAIL  assertion not seen on the mutated flag, exit status $$status"; fails=$$((fails + 1)); \
	fi; \
	grep -m 1 -A 1 'ProcAssertFail' $(ASSERT_DIR)/mutated.log; \
	exit $$fails

# The workload at seed 1 in poppy and in Verilator, each printing every port
# of the design once a cycle (+port_trace). The target fails unless both runs
# pass and the traces agree in every cycle. Verilator builds the bench with
# sign-off's options and takes the kit cells from tb/kit_cells.sv.
TRACE_DIR := $(BENCH_DIR)/trace
TRACE_RUN := +test=workload +seed=1 +port_trace $(BENCH_PERIOD)
TRACE_JOBS ?= 3
TRACE_BENCH := $(TRACE_DIR)/verilator/bench
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')

.PHONY: bench-trace-compare

$(TRACE_DIR)/verilator.f: $(BENCH_DIR)/files.f
	mkdir -p $(TRACE_DIR)
	{ grep -v '/cells\.v$$' $<; echo tb/kit_cells.sv; } > $@

$(TRACE_BENCH): $(TRACE_DIR)/verilator.f $(RTL) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(TRACE_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -j $(TRACE_JOBS) --top-module $(BENCH_TOP) \
	    -Mdir $(TRACE_DIR)/verilator -o bench -f $< > $(TRACE_DIR)/verilator_build.log 2>&1 \
	    || { tail -n 20 $(TRACE_DIR)/verilator_build.log; exit 1; }

bench-trace-compare: $(BENCH_DIR)/files.f $(TRACE_BENCH)
	@rm -f $(TRACE_DIR)/poppy.log $(TRACE_DIR)/verilator.log
	@fails=0; \
	$(call bench_run,--seed 1 $(TRACE_RUN),$(TRACE_DIR)/poppy.log); \
	$(TRACE_BENCH) +verilator+seed+1 $(TRACE_RUN) > $(TRACE_DIR)/verilator.log 2>&1; status=$$?; \
	last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^port ' -e '^ *$$' $(TRACE_DIR)/verilator.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  echo "pass  verilator $(TRACE_RUN)"; \
	else \
	  echo "FAIL  verilator $(TRACE_RUN)  ($(TRACE_DIR)/verilator.log: $$last)"; fails=$$((fails + 1)); \
	fi; \
	python3 scripts/port_trace_compare.py $(TRACE_DIR)/poppy.log $(TRACE_DIR)/verilator.log \
	    --labels four-state,two-state || fails=$$((fails + 1)); \
	exit $$fails
