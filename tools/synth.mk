# synthesis with gatesyn, equivalence with eqcheck
include flow/cells.mk

.PHONY: synth eqcheck-synth eqcheck-place

SYNTH_DIR := $(OUTLINE_SYNTH)
SYNTH_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# slow corner, every flavour of flow/cells.mk
SYNTH_VT_TAGS := $(patsubst %VT,%,$(ASAP7_USE_VT))
SYNTH_CELL_LIBS := $(foreach tag,$(SYNTH_VT_TAGS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(tag)VT_SS_nldm_2*.lib*)))
SYNTH_MACRO_LIBS := $(foreach macro,$(OUTLINE_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,$(SYNTH_VT_TAGS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(foreach macro,$(OUTLINE_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
SYNTH_RC := $(ASAP7_DIR)/setRC.tcl

# Flip-flops come in the first flavour only, like the flow's clock cells.
SYNTH_DONT_USE := $(DONT_USE_CELLS) \
    $(foreach tag,$(wordlist 2,$(words $(SYNTH_VT_TAGS)),$(SYNTH_VT_TAGS)),DFF*_ASAP7_75t_$(tag))

# one stamp for each design description, since the outlines of one description share a synthesis
STAMP_INPUTS_synth$(DESIGN_SUFFIX) := $(DESIGN) $(RTL) constraints/func.sdc tools/synth.tcl tools/synth.mk flow/cells.mk

# one synthesis run, the same for every copy of the sources
# $(1): output folder, $(2): sources
define synth_run
	@test $(words $(SYNTH_CELL_LIBS)) -eq $$((5 * $(words $(SYNTH_VT_TAGS)))) || \
	    { echo "synth: expected 5 Liberty files for each of $(ASAP7_USE_VT), found $(words $(SYNTH_CELL_LIBS))" >&2; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	set -o pipefail; \
	SYNTH_OUT=$(1) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC=$(SYNTH_RC) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=constraints/func.sdc \
	SYNTH_DEFINES="$(RTL_DEFINES)" \
	    gatesyn tools/synth.tcl $(2) 2>&1 | tee $(1)/synth.log
endef

$(SYNTH_DIR)/sbb.v: $(STAMPS)/synth$(DESIGN_SUFFIX).sha
	$(call synth_run,$(SYNTH_DIR),$(RTL))

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/sbb.v scripts/cell_count.py
	python3 scripts/cell_count.py $< $(addprefix --lib ,$(SYNTH_CELL_LIBS)) > $@.new
	mv $@.new $@
	cat $@

synth: $(SYNTH_DIR)/sbb.v $(SYNTH_DIR)/cells_by_unit.txt

# Reference for equivalence: the RTL as word-level cells. The scan outputs are
# tied low in the RTL and driven by the chains in the layout, so both sides
# lose them.
EQCHECK_DIR := build/eqcheck
EQCHECK_REFERENCE := $(EQCHECK_DIR)/reference$(DESIGN_SUFFIX)
STAMP_INPUTS_reference$(DESIGN_SUFFIX) := $(DESIGN) $(RTL) tools/synth.mk

$(EQCHECK_REFERENCE)/sbb.v: $(STAMPS)/reference$(DESIGN_SUFFIX).sha
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn ref --top sbb $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(RTL)

# Job for one netlist, in a folder of its own with the inputs one level down.
# eqcheck refuses a path through a link, so the folder is the resolved build/.
# Where the reference holds an x (a read past the end of an array), the netlist
# may take any value there, so the job then takes golden_x: dont_care.
# $(1): job name, $(2): netlist
define eqcheck_job
	test -s $(2)
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	cp $(EQCHECK_REFERENCE)/sbb.v $(EQCHECK_REFERENCE)/sbb.v.boxes $(EQCHECK_DIR)/$(1)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/$(1)/in/stages
	perl -0pe 's{(\bmodule\s+\\?sbb\s*\()(.*?)(\)\s*;)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); $$list =~ s/\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*$$)//s; "$$head$$list$$tail"}se; s{^(\s*)output(\s*\[[^\]]*\])?\s*scan_out\s*;}{$$1wire$$2 scan_out;}m' \
	    $(2) > $(EQCHECK_DIR)/$(1)/in/netlist.v
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_REFERENCE)/findings.txt && golden_x=dont_care; \
	{ echo "input_paths:"; \
	  echo "  - ['in/sbb.v', 'in/sbb.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/sbb.v.boxes']"; \
	  echo "verilog_design1_top: 'sbb'"; \
	  echo "verilog_design2_top: 'sbb'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQCHECK_DIR)/$(1)/job.yaml
	cd "$$(readlink -f $(EQCHECK_DIR)/$(1))" && eqcheck --config job.yaml
endef
comma := ,
space := $(subst ,, )

# the synthesized netlist, while no placed one exists
eqcheck-synth: $(SYNTH_DIR)/sbb.v $(EQCHECK_REFERENCE)/sbb.v
	$(call eqcheck_job,synth$(DESIGN_SUFFIX),$<)

# The last netlist of the CI flow: placed, scan flops swapped, chains stitched.
# The placement step writes it beside its DEF.
eqcheck-place: $(LAYOUT)/place/sbb.def $(SYNTH_DIR)/sbb.v $(EQCHECK_REFERENCE)/sbb.v
	$(call eqcheck_job,place_$(OUTLINE),$(LAYOUT)/place/sbb.v)

# the placed netlist's proof under a name that the project's scripts may use
.PHONY: equiv-place
equiv-place: eqcheck-place
