# seam bandwidth balancer: build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

# outline built: standard or compact, or 8gb for the 8 GB window derivative (flow/outline/)
OUTLINE ?= standard
export OUTLINE
include flow/outline/$(OUTLINE).mk
LAYOUT := $(OUTLINE_LAYOUT)
CONFIG := $(OUTLINE_CONFIG)
OUTLINES := standard compact
# every configuration that make signoff builds and signs off
SIGNOFF_OUTLINES := $(OUTLINES) 8gb

# design description of the outline's RTL build; DESIGN_SUFFIX tells builds of
# other descriptions apart (empty for design.json, _8gb for design_8gb.json)
DESIGN := $(OUTLINE_DESIGN)
DESIGN_SUFFIX := $(patsubst design%,%,$(basename $(DESIGN)))
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("$(1)", [])))')
RTL := $(call design_field,files)
RTL_DEFINES := $(call design_field,defines)

include mk/stamp.mk
include $(wildcard tools/*.mk)
include $(wildcard model/model.mk)
include $(wildcard mk/checks.mk)
include $(wildcard mk/views.mk)
include $(wildcard mk/latency.mk)

.PHONY: help ci function early check-floorplan model-test signoff place-all early-all check-floorplan-all

help:
	@echo "make ci        checks run on every landing"
	@echo "make synth     synthesis at the slow corner"
	@echo "make place     floorplan, grid, scan and global placement"
	@echo "make signoff   both outlines and the 8 GB derivative to GDS, each followed by its whole sign-off run"
	@echo "               (OUTLINE=standard or compact picks the outline of the other targets,"
	@echo "               OUTLINE=8gb the 8 GB window derivative)"
	@echo "make model     protocol and pipeline model checking (outside CI)"

# function group on the sources, with coverage since the rtl freeze
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# constraints and taps on the placed layout
early: $(LAYOUT)/place/sbb.def
	signoff run $(CONFIG) --early $(LAYOUT)/place/sbb.def

check-floorplan: $(LAYOUT)/place/sbb.def
	python3 scripts/check_floorplan.py $(LAYOUT)/place/sbb.def --outline $(OUTLINE)

# One configuration after the other: a whole sign-off run takes up to 36 GB.
signoff:
	@for outline in $(SIGNOFF_OUTLINES); do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline signoff-outline || exit 1; \
	done

place-all early-all check-floorplan-all:
	@for outline in $(OUTLINES); do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline $(patsubst %-all,%,$@) || exit 1; \
	done

model-test:
	python3 -m pytest -q tests

ci:
	python3 scripts/ci.py
