TOP       := kalix_mfe
BUILD     ?= build
PYTHON    ?= python3
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES  ?= 4
SIGNOFF_RECORD ?=

.PHONY: all ci signoff signoff-run model-check unit xcheck signoff-function signoff-early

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
