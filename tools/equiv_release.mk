# main's RTL against release 1.4 with eqcheck, one job a changed unit, from reset
.PHONY: equiv-release

EQUIV_RELEASE_DIR := build/equiv_release
EQUIV_RELEASE_BASE := 5cf3fdb
EQUIV_RELEASE_BUDGET ?= 1200
EQUIV_RELEASE_THREADS ?= 4

# sources of each unit's wrapper; the package and the clock gate are in all
EQUIV_SHARED := sbb_pkg sbb_clock_gate
EQUIV_UNIT_throttle := sbb_throttle
EQUIV_UNIT_filter := sbb_occ_filter sbb_occ_group
EQUIV_UNIT_port := sbb_port sbb_hold_queue
EQUIV_UNIT_migration := sbb_regs sbb_migration sbb_access_counter sbb_sram_256x64 sbb_sram_256x128
EQUIV_UNIT_top := sbb sbb_axi_slave sbb_clock_reset sbb_sync sbb_remap_table

EQUIV_WRAPPER_throttle := sbb_equiv_throttle
EQUIV_WRAPPER_filter := sbb_equiv_filter
EQUIV_WRAPPER_port := sbb_equiv_port
EQUIV_WRAPPER_migration := sbb_equiv_migration
EQUIV_WRAPPER_top := sbb

EQUIV_RELATION_throttle := release_throttle

# The top has no wrapper. Its cores leave reset through two synchronizer
# stages, so its reset is held for four edges. The throttle, proven against
# release 1.4 in its own job with scan_en at 0, is a black box on both sides,
# so the top's job compares everything around it and the box's pins. Boxes
# pair by type and pins, so the box takes main's throttle ports in both
# designs; release 1.4's top, which has no such pin, gets the top's scan_en
# on it (0 in the job, as in the throttle's job). A top that drives the pin
# otherwise differs (job planted_top).
equiv-release-top equiv-release-planted_top: EQUIV_RESET = {rst_n: 0, rst_axi_n: 0}
equiv-release-top equiv-release-planted_top: EQUIV_RESET_CYCLES = 4
equiv-release-top equiv-release-planted_top: EQUIV_BLACKBOX = sbb_throttle
equiv-release-top equiv-release-planted_top: EQUIV_GOLDEN_EDIT = sed -i '/sbb_throttle u_throttle (/,/);/s/\.scan_en()/.scan_en(scan_en)/'

EQUIV_RELEASE_ALL_UNITS := throttle filter port migration top
EQUIV_RELEASE_CHANGED := $(basename $(notdir $(shell git diff --name-only $(EQUIV_RELEASE_BASE) -- rtl 2>/dev/null)))

# units whose sources differ, or all of them with EQUIV_RELEASE_ALL=1
EQUIV_RELEASE_UNITS := $(if $(EQUIV_RELEASE_ALL),$(EQUIV_RELEASE_ALL_UNITS),$(strip \
    $(foreach unit,$(EQUIV_RELEASE_ALL_UNITS), \
        $(if $(filter $(EQUIV_RELEASE_CHANGED),$(EQUIV_UNIT_$(unit)) $(EQUIV_SHARED)),$(unit)))))

EQUIV_RELEASE_REFERENCE = $(addprefix $(EQUIV_RELEASE_DIR)/reference/,$(notdir $(RTL)))
EQUIV_RELEASE_REFERENCE_top = $(subst $(EQUIV_RELEASE_DIR)/reference/sbb_throttle.sv,rtl/sbb_throttle.sv,$(EQUIV_RELEASE_REFERENCE))

$(EQUIV_RELEASE_DIR)/reference/%.sv: design.json
	mkdir -p $(@D)
	git show $(EQUIV_RELEASE_BASE):rtl/$*.sv > $@

.PHONY: $(addprefix equiv-release-,$(EQUIV_RELEASE_ALL_UNITS) planted)

$(foreach unit,$(EQUIV_RELEASE_ALL_UNITS),$(eval equiv-release-$(unit): $$(EQUIV_RELEASE_REFERENCE)))
$(addprefix equiv-release-,$(EQUIV_RELEASE_ALL_UNITS)): equiv-release-%:
	$(call equiv_rtl_job,$(EQUIV_RELEASE_DIR)/$*,$(EQUIV_WRAPPER_$*),$(or $(EQUIV_RELEASE_REFERENCE_$*),$(EQUIV_RELEASE_REFERENCE)),$(RTL),$(EQUIV_RELATION_$*))

# planted difference: the threshold gate no longer opens for a changed rate
EQUIV_RELEASE_PLANTED = $(subst rtl/sbb_throttle.sv,$(EQUIV_RELEASE_DIR)/planted_rtl/sbb_throttle.sv,$(RTL))

$(EQUIV_RELEASE_DIR)/planted_rtl/sbb_throttle.sv: rtl/sbb_throttle.sv
	mkdir -p $(@D)
	sed '/assign threshold_en =/s/ || rate_stale//' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

equiv-release-planted: $(EQUIV_RELEASE_REFERENCE) $(EQUIV_RELEASE_DIR)/planted_rtl/sbb_throttle.sv
	$(call equiv_rtl_job,$(EQUIV_RELEASE_DIR)/planted,sbb_equiv_throttle,$(EQUIV_RELEASE_REFERENCE),$(EQUIV_RELEASE_PLANTED),release_throttle)

# planted difference at the top: the throttle's scan_en tied high, so that
# its threshold gate stays open
EQUIV_RELEASE_PLANTED_TOP = $(subst rtl/sbb.sv,$(EQUIV_RELEASE_DIR)/planted_top_rtl/sbb.sv,$(RTL))

$(EQUIV_RELEASE_DIR)/planted_top_rtl/sbb.sv: rtl/sbb.sv
	mkdir -p $(@D)
	sed '/sbb_throttle u_throttle (/,/);/s/(scan_en)/(1'"'"'b1)/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

equiv-release-planted_top: $(EQUIV_RELEASE_REFERENCE) $(EQUIV_RELEASE_DIR)/planted_top_rtl/sbb.sv
	$(call equiv_rtl_job,$(EQUIV_RELEASE_DIR)/planted_top,sbb,$(EQUIV_RELEASE_REFERENCE_top),$(EQUIV_RELEASE_PLANTED_TOP))

# the proofs run with the release's own budget and threads
equiv-release equiv-release-%: EQUIV_RTL_BUDGET = $(EQUIV_RELEASE_BUDGET)
equiv-release equiv-release-%: EQUIV_RTL_THREADS = $(EQUIV_RELEASE_THREADS)

equiv-release: $(addprefix equiv-release-,$(EQUIV_RELEASE_UNITS) planted planted_top)
	@echo "sources changed since $(EQUIV_RELEASE_BASE): $(or $(EQUIV_RELEASE_CHANGED),none)"
	$(call equiv_summary,$(EQUIV_RELEASE_DIR),$(EQUIV_RELEASE_UNITS),planted planted_top,$(EQUIV_RELEASE_BASE))
