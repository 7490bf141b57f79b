# revised copy of the sources, for the metal-only ECO

ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_RUNS := --run "+test=fullflag +seed=9" --run "+test=fullirq +seed=10"
ECO_CONFIG := signoff/sbb_eco.toml

.PHONY: eco-src model-test-eco function-eco eco-masks

ECO_SOURCES := $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | sort)
STAMP_INPUTS_eco-src := design.json $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py mk/eco.mk

# A hunk that needs fuzz or an offset fails, so no patch lands on changed text.
$(ECO_SRC)/design.json: $(STAMPS)/eco-src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(CURDIR)/$$patch) \
	    > $(ECO_SRC)/patch.log 2>&1; status=$$?; \
	  cat $(ECO_SRC)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -e 'offset' -e 'fuzz' $(ECO_SRC)/patch.log; then \
	    echo "$$patch does not apply cleanly to the sources" >&2; exit 1; \
	  fi; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $(ECO_RUNS) > $@.new
	mv $@.new $@

eco-src: $(ECO_SRC)/design.json

model-test-eco: $(ECO_SRC)/design.json
	python3 -m pytest -q $(ECO_SRC)/tests

# function group on the revised copy
function-eco: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/eco/signoff_function

# masks that the ECO changed against the base layout
eco-masks:
	python3 scripts/eco_masks.py build/sbb/final/sbb.def build/eco/final/sbb.def | tee build/eco/masks.txt
