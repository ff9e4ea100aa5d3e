TOP       := kalix_mfe
BUILD     ?= build
PYTHON    ?= python3
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES  ?= 4
SIGNOFF_RECORD ?=

.PHONY: all ci signoff signoff-run model-check unit xcheck signoff-function signoff-early views

all: layout

ci:
	bash tests/ci.sh

signoff:
	bash tests/signoff.sh

# MODEL
model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/make_cases.py --check

# UNIT BENCHES
unit:
	UNIT_DIR=$(BUILD)/unit bash tests/unit/run.sh

# FOUR-STATE RESET CHECK
xcheck:
	XCHECK_DIR=$(BUILD)/xcheck bash tests/xcheck.sh

# HAND-OFF VIEWS
# The views that are committed under views/. make views copies them from the last make handoff, and the
# sign-off command holds each new build to them.
VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_shift_ss.lib $(TOP)_shift_ff.lib \
  $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_pins.csv $(TOP)_scan_chains.csv

views:
	@for view in $(VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)/handoff/$$view ]; then echo "views: no $(BUILD)/$(TOP)/handoff/$$view, run make handoff"; exit 1; fi; \
	done
	@mkdir -p views
	@for view in $(VIEWS); do cp $(BUILD)/$(TOP)/handoff/$$view views/$$view; done
	@echo "views: $(words $(VIEWS)) files from $$(cat $(BUILD)/$(TOP)/handoff/work/source.txt) copied to views/"

-include tools/tools.mk
-include tools/synth.mk
-include tools/layout.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/gate.mk

# SIGN-OFF
# Each partial run writes to a folder of its own, since every run empties its folder first.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# The whole run passes only on SIGNOFF PASS; SIGNOFF OPEN exits 0 but is not signed off. SIGNOFF_RECORD=--record
# writes the run's figures to runs/signoff.csv.
signoff-run:
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP) | tee $(BUILD)/signoff/$(TOP).log
	tail -n 1 $(BUILD)/signoff/$(TOP).log | grep -q '^SIGNOFF PASS'

signoff-early: $(BUILD)/$(TOP)/place/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early
