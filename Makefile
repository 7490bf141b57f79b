# seam bandwidth balancer: build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/sbb_1g25.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include mk/stamp.mk
include $(wildcard tools/*.mk)
include $(wildcard model/model.mk)
include $(wildcard mk/checks.mk)
include $(wildcard mk/views.mk)
include $(wildcard mk/latency.mk)

.PHONY: help ci function early check-floorplan model-test signoff

help:
	@echo "make ci        checks run on every landing"
	@echo "make synth     synthesis at the slow corner"
	@echo "make place     floorplan, grid, scan and global placement"
	@echo "make signoff   every stage to GDS, then the whole sign-off run"
	@echo "make model     protocol and pipeline model checking (outside CI)"

# function group on the sources, with coverage since the rtl freeze
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# constraints and taps on the placed layout
early: build/sbb/place/sbb.def
	signoff run $(CONFIG) --early build/sbb/place/sbb.def

check-floorplan: build/sbb/place/sbb.def
	python3 scripts/check_floorplan.py build/sbb/place/sbb.def

model-test:
	python3 -m pytest -q tests

ci:
	python3 scripts/ci.py
