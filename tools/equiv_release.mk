# main's RTL against release 1.5 with eqcheck, one job a unit, from reset
.PHONY: equiv-release

EQUIV_RELEASE_DIR := build/equiv_release
EQUIV_RELEASE_BASE := 60f9b71
EQUIV_RELEASE_BUDGET ?= 1200
EQUIV_RELEASE_THREADS ?= 4

# The candidate is the 4 GB block, so design.json must leave the derivative's
# define unset. Every job reads the sources without defines.
EQUIV_RELEASE_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("defines", [])))')
$(if $(EQUIV_RELEASE_DEFINES),$(error equiv-release: design.json sets $(EQUIV_RELEASE_DEFINES)))

# sources of each unit's job; the package and the clock gate are in all
EQUIV_SHARED := sbb_pkg sbb_clock_gate
EQUIV_UNIT_throttle := sbb_throttle
EQUIV_UNIT_filter := sbb_occ_filter sbb_occ_group
EQUIV_UNIT_port := sbb_port sbb_hold_queue
EQUIV_UNIT_remap := sbb_remap_table sbb_sram_256x64
EQUIV_UNIT_counter := sbb_access_counter sbb_sram_256x128
EQUIV_UNIT_migration := sbb_regs sbb_migration sbb_sram_256x64
EQUIV_UNIT_top := sbb sbb_axi_slave sbb_clock_reset sbb_sync

EQUIV_WRAPPER_throttle := sbb_equiv_throttle
EQUIV_WRAPPER_filter := sbb_equiv_filter
EQUIV_WRAPPER_port := sbb_equiv_port
EQUIV_WRAPPER_remap := sbb_equiv_remap
EQUIV_WRAPPER_counter := sbb_equiv_counter
EQUIV_WRAPPER_migration := sbb_equiv_migration
EQUIV_WRAPPER_top := sbb

# Units proven in their own jobs are black boxes in the jobs around them, on
# both sides. Boxes pair by type and pins. The two ports stay inside the
# top's job, because the reference names a box of a parameterized module by
# its parameters and the candidate's box keeps the module name.
EQUIV_RELEASE_TOP_BOXES := sbb_remap_table sbb_migration sbb_regs sbb_occ_filter sbb_throttle
equiv-release-migration: EQUIV_BLACKBOX = sbb_access_counter

# The top has no wrapper. Its cores leave reset through two synchronizer
# stages, so its reset is held for four edges.
equiv-release-top equiv-release-planted_top: EQUIV_RESET = {rst_n: 0, rst_axi_n: 0}
equiv-release-top equiv-release-planted_top: EQUIV_RESET_CYCLES = 4
equiv-release-top equiv-release-planted_top: EQUIV_BLACKBOX = $(EQUIV_RELEASE_TOP_BOXES)

EQUIV_RELEASE_ALL_UNITS := throttle filter port remap counter migration top

# sources of the 4 GB block that differ from the release, and new ones
EQUIV_RELEASE_BASE_FILES := $(shell git show $(EQUIV_RELEASE_BASE):design.json 2>/dev/null | \
    python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
EQUIV_RELEASE_CHANGED := $(basename $(notdir \
    $(shell git diff --name-only $(EQUIV_RELEASE_BASE) -- $(RTL) 2>/dev/null) \
    $(filter-out $(EQUIV_RELEASE_BASE_FILES),$(RTL))))
EQUIV_RELEASE_KNOWN := $(EQUIV_SHARED) $(foreach unit,$(EQUIV_RELEASE_ALL_UNITS),$(EQUIV_UNIT_$(unit)))

# Each unit whose sources differ runs, and the top runs always. With no
# source changed, or one that belongs to no unit, every unit runs, as it does
# with EQUIV_RELEASE_ALL=1.
EQUIV_RELEASE_UNITS := $(if $(or $(EQUIV_RELEASE_ALL),$(if $(EQUIV_RELEASE_CHANGED),,none), \
        $(filter-out $(EQUIV_RELEASE_KNOWN),$(EQUIV_RELEASE_CHANGED))), \
    $(EQUIV_RELEASE_ALL_UNITS), \
    $(strip $(foreach unit,$(EQUIV_RELEASE_ALL_UNITS), \
        $(if $(or $(filter top,$(unit)),$(filter $(EQUIV_RELEASE_CHANGED),$(EQUIV_UNIT_$(unit)) $(EQUIV_SHARED))),$(unit)))))

# reference sources, release 1.5's own file list
EQUIV_RELEASE_REFERENCE_DIR := $(EQUIV_RELEASE_DIR)/reference_$(EQUIV_RELEASE_BASE)
EQUIV_RELEASE_REFERENCE = $(addprefix $(EQUIV_RELEASE_REFERENCE_DIR)/,$(notdir $(EQUIV_RELEASE_BASE_FILES)))

$(EQUIV_RELEASE_REFERENCE_DIR)/%.sv:
	mkdir -p $(@D)
	git show $(EQUIV_RELEASE_BASE):rtl/$*.sv > $@

.PHONY: $(addprefix equiv-release-,$(EQUIV_RELEASE_ALL_UNITS) planted planted_top planted_window)

$(foreach unit,$(EQUIV_RELEASE_ALL_UNITS),$(eval equiv-release-$(unit): $$(EQUIV_RELEASE_REFERENCE)))
$(addprefix equiv-release-,$(EQUIV_RELEASE_ALL_UNITS)): equiv-release-%:
	$(call equiv_rtl_job,$(EQUIV_RELEASE_DIR)/$*,$(EQUIV_WRAPPER_$*),$(EQUIV_RELEASE_REFERENCE),$(RTL))

# planted difference: the threshold gate no longer opens for a changed rate
EQUIV_RELEASE_PLANTED = $(subst rtl/sbb_throttle.sv,$(EQUIV_RELEASE_DIR)/planted_rtl/sbb_throttle.sv,$(RTL))

$(EQUIV_RELEASE_DIR)/planted_rtl/sbb_throttle.sv: rtl/sbb_throttle.sv
	mkdir -p $(@D)
	sed '/assign threshold_en =/s/ || rate_stale//' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

equiv-release-planted: $(EQUIV_RELEASE_REFERENCE) $(EQUIV_RELEASE_DIR)/planted_rtl/sbb_throttle.sv
	$(call equiv_rtl_job,$(EQUIV_RELEASE_DIR)/planted,sbb_equiv_throttle,$(EQUIV_RELEASE_REFERENCE),$(EQUIV_RELEASE_PLANTED))

# planted difference at the top: the throttle's scan_en tied high, so that
# its threshold gate stays open
EQUIV_RELEASE_PLANTED_TOP = $(subst rtl/sbb.sv,$(EQUIV_RELEASE_DIR)/planted_top_rtl/sbb.sv,$(RTL))

$(EQUIV_RELEASE_DIR)/planted_top_rtl/sbb.sv: rtl/sbb.sv
	mkdir -p $(@D)
	sed '/sbb_throttle u_throttle (/,/);/s/(scan_en)/(1'"'"'b1)/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

equiv-release-planted_top: $(EQUIV_RELEASE_REFERENCE) $(EQUIV_RELEASE_DIR)/planted_top_rtl/sbb.sv
	$(call equiv_rtl_job,$(EQUIV_RELEASE_DIR)/planted_top,sbb,$(EQUIV_RELEASE_REFERENCE),$(EQUIV_RELEASE_PLANTED_TOP))

# planted difference of the derivative: the 8 GB window compare on
# addr[47:33] in the 4 GB port, so that WINDOW[0] is ignored
EQUIV_RELEASE_PLANTED_WINDOW = $(subst rtl/sbb_port.sv,$(EQUIV_RELEASE_DIR)/planted_window_rtl/sbb_port.sv,$(RTL))

$(EQUIV_RELEASE_DIR)/planted_window_rtl/sbb_port.sv: rtl/sbb_port.sv
	mkdir -p $(@D)
	sed 's/^\( *assign s0_window = \).*;/\1s0_addr[47:33] == cfg_window_base[15:1];/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

equiv-release-planted_window: $(EQUIV_RELEASE_REFERENCE) $(EQUIV_RELEASE_DIR)/planted_window_rtl/sbb_port.sv
	$(call equiv_rtl_job,$(EQUIV_RELEASE_DIR)/planted_window,sbb_equiv_port,$(EQUIV_RELEASE_REFERENCE),$(EQUIV_RELEASE_PLANTED_WINDOW))

# the proofs run with the release's own budget and threads
equiv-release equiv-release-%: EQUIV_RTL_BUDGET = $(EQUIV_RELEASE_BUDGET)
equiv-release equiv-release-%: EQUIV_RTL_THREADS = $(EQUIV_RELEASE_THREADS)

EQUIV_RELEASE_PLANTED_JOBS := planted planted_top planted_window

equiv-release: $(addprefix equiv-release-,$(EQUIV_RELEASE_UNITS) $(EQUIV_RELEASE_PLANTED_JOBS))
	@echo "sources changed since $(EQUIV_RELEASE_BASE): $(or $(EQUIV_RELEASE_CHANGED),none)"
	$(call equiv_summary,$(EQUIV_RELEASE_DIR),$(EQUIV_RELEASE_UNITS),$(EQUIV_RELEASE_PLANTED_JOBS),$(EQUIV_RELEASE_BASE))
