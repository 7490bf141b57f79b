# revision 1.3 RTL against revision 1.2 with eqcheck, unit by unit from reset
.PHONY: equiv-rtl

EQUIV_RTL_DIR := build/equiv_rtl
EQUIV_RTL_BASE := e9c9272
EQUIV_RTL_BUDGET ?= 1200
EQUIV_RTL_THREADS ?= 4
EQUIV_RESET = {rst_n: 0}
EQUIV_RESET_CYCLES = 1
# modules kept as black boxes in both designs, and a command run on the
# reference's print before the job reads it (empty: none)
EQUIV_BLACKBOX =
EQUIV_GOLDEN_EDIT =

# the clock gate's kit cell and the SRAM views; synthesis also wants an
# inverter, a buffer and a NAND to hand
EQUIV_RTL_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_RTL_LIBS = $(EQUIV_RTL_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(EQUIV_RTL_NLDM)/fakeram_256x64.lib $(EQUIV_RTL_NLDM)/fakeram_256x128.lib
EQUIV_RTL_GATE_LIBS = $(EQUIV_RTL_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(EQUIV_RTL_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $(EQUIV_RTL_LIBS)

EQUIV_RTL_REFERENCE = $(addprefix $(EQUIV_RTL_DIR)/reference/,$(notdir $(RTL)))

# proofs that must pass, and the one that must fail
EQUIV_RTL_PROOFS := port port_counts filter throttle migration
EQUIV_RTL_FAILS := near_end_zero

# reference sources, as committed in revision 1.2
$(EQUIV_RTL_DIR)/reference/%.sv: design.json
	mkdir -p $(@D)
	git show $(EQUIV_RTL_BASE):rtl/$*.sv > $@

# One job in its own folder, inputs one level down; eqcheck refuses a path
# through a link, so it runs in the resolved folder.
# $(1): job folder, $(2): wrapper (top), $(3): reference sources, $(4): candidate
# sources, $(5): relation of tools/equiv_hints.py, $(6): reference defines
define equiv_rtl_job
	rm -rf $(1)
	mkdir -p $(1)/in/hints
	gatesyn ref --top $(2) $(addprefix --lib ,$(EQUIV_RTL_LIBS)) $(addprefix --blackbox ,$(EQUIV_BLACKBOX)) $(6) \
	    --findings $(1)/in/findings.txt -o $(1)/in/golden.v \
	    $(3) $(wildcard equiv/$(2).sv) > $(1)/reference.log 2>&1
	$(if $(EQUIV_GOLDEN_EDIT),$(EQUIV_GOLDEN_EDIT) $(1)/in/golden.v)
	EQUIV_LIBS="$(EQUIV_RTL_GATE_LIBS)" EQUIV_THREADS=$(EQUIV_RTL_THREADS) EQUIV_BLACKBOX="$(EQUIV_BLACKBOX)" \
	    gatesyn tools/equiv_rtl.tcl $(2) $(1)/in/candidate.gates.v \
	    $(4) $(wildcard equiv/$(2).sv) > $(1)/candidate.log 2>&1
	$(if $(5),python3 tools/equiv_hints.py $(5) $(1)/in/golden.v \
	    $(1)/in/candidate.gates.v $(1)/in/hints/hints.lec)
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/candidate.gates.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_RTL_LIBS),'$(lib)'))]"; \
	  echo "mode: reset"; \
	  echo "reset: $(EQUIV_RESET)"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "unset_registers: coupled"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(5),echo "hints: ['in/hints']";) \
	  echo "threads: $(EQUIV_RTL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_RTL_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "trace_vcd: 'difference.vcd'"; \
	} > $(1)/job.yaml
	git rev-parse --short HEAD > $(1)/commit; git diff --quiet HEAD -- rtl || echo "with changes" >> $(1)/commit
	cd "$$(readlink -f $(1))" || exit 1; start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > status; \
	grep -m 1 'Verdict' eqcheck.log | sed 's/^.*Verdict: //' | cut -c 1-160
endef

# $(1): folder, $(2): jobs that must pass, $(3): jobs that must differ,
# $(4): commit of the reference
define equiv_summary
	@{ echo "reference $(4), candidate $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ' with changes')"; \
	for job in $(2) $(3); do \
	  if [ -f $(1)/$$job/status ]; then read -r status seconds < $(1)/$$job/status; else status=none; seconds=-; fi; \
	  case " $(3) " in *" $$job "*) want=1;; *) want=0;; esac; \
	  case $$status in 0) verdict=equivalent;; 1) verdict=different;; 2) verdict="no answer";; none) verdict="not run";; *) verdict="error $$status";; esac; \
	  if [ "$$status" = "$$want" ]; then result=ok; else result=FAILED; fi; \
	  printf '%-16s %-12s %6s s  %s\n' $$job "$$verdict" $$seconds $$result; \
	done; } | tee $(1)/summary.txt; \
	! grep -q FAILED $(1)/summary.txt
endef

# a scratch copy of the 1.3 register file whose near pool end stays 0
$(EQUIV_RTL_DIR)/near_end_zero_rtl/sbb_regs.sv: rtl/sbb_regs.sv
	mkdir -p $(@D)
	sed "s/cfg_near_end <= .*;/cfg_near_end <= '0;/" $< > $@
	test $$(grep -c "cfg_near_end <= '0;" $@) -eq 2

# one target a job, so that make -j runs them side by side
EQUIV_RTL_CANDIDATE_1_2_QUEUE = $(subst rtl/sbb_hold_queue.sv,$(EQUIV_RTL_DIR)/reference/sbb_hold_queue.sv,$(RTL))
EQUIV_RTL_CANDIDATE_NEAR_ZERO = $(subst rtl/sbb_regs.sv,$(EQUIV_RTL_DIR)/near_end_zero_rtl/sbb_regs.sv,$(RTL))

.PHONY: $(addprefix equiv-rtl-,$(EQUIV_RTL_PROOFS) $(EQUIV_RTL_FAILS))

equiv-rtl-port: $(EQUIV_RTL_REFERENCE)
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/port,sbb_equiv_port,$(EQUIV_RTL_REFERENCE),$(RTL),port)

equiv-rtl-port_counts: $(EQUIV_RTL_REFERENCE)
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/port_counts,sbb_equiv_port,$(EQUIV_RTL_REFERENCE),$(EQUIV_RTL_CANDIDATE_1_2_QUEUE))

equiv-rtl-filter: $(EQUIV_RTL_REFERENCE)
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/filter,sbb_equiv_filter,$(EQUIV_RTL_REFERENCE),$(RTL),filter)

# Release 1.5 put the thresholds behind a gate, which the relation of
# release 1.3 does not cover (no answer in 993 s on main's throttle). The job
# takes release 1.4's throttle (5cf3fdb). make equiv-release proved release
# 1.5's throttle equal to that one at c92848b, and now proves main's equal to
# release 1.5's.
EQUIV_RTL_THROTTLE_BASE := 5cf3fdb
EQUIV_RTL_CANDIDATE_THROTTLE = $(subst rtl/sbb_throttle.sv,$(EQUIV_RTL_DIR)/release_1_4/sbb_throttle.sv,$(RTL))

$(EQUIV_RTL_DIR)/release_1_4/sbb_throttle.sv: design.json
	mkdir -p $(@D)
	git show $(EQUIV_RTL_THROTTLE_BASE):rtl/sbb_throttle.sv > $@

equiv-rtl-throttle: $(EQUIV_RTL_REFERENCE) $(EQUIV_RTL_DIR)/release_1_4/sbb_throttle.sv
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/throttle,sbb_equiv_throttle,$(EQUIV_RTL_REFERENCE),$(EQUIV_RTL_CANDIDATE_THROTTLE),throttle,-D SBB_REVISION_1_2)

equiv-rtl-migration: $(EQUIV_RTL_REFERENCE)
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/migration,sbb_equiv_migration,$(EQUIV_RTL_REFERENCE),$(RTL),migration)

# The reference's error_q is reset and the candidate's is not, so the two
# differ after an edge in reset until the next edge. The reference's is
# renamed so that it does not pair by name, and the migration relation ties
# the two while a copy waits.
equiv-rtl-migration equiv-rtl-near_end_zero: EQUIV_GOLDEN_EDIT = sed -i 's/\\u_migration\.error_q /\\u_migration.error_q_reset /g'

# the migration relation also guides the negative job, which must still fail
equiv-rtl-near_end_zero: $(EQUIV_RTL_REFERENCE) $(EQUIV_RTL_DIR)/near_end_zero_rtl/sbb_regs.sv
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/near_end_zero,sbb_equiv_migration,$(EQUIV_RTL_REFERENCE),$(EQUIV_RTL_CANDIDATE_NEAR_ZERO),migration)

# exit 0 passes, 1 is a difference, 2 no answer; the negative job must end in 1
equiv-rtl: $(addprefix equiv-rtl-,$(EQUIV_RTL_PROOFS) $(EQUIV_RTL_FAILS))
	$(call equiv_summary,$(EQUIV_RTL_DIR),$(EQUIV_RTL_PROOFS),$(EQUIV_RTL_FAILS),$(EQUIV_RTL_BASE))
