TOP       := kalix_mfe
BUILD     ?= build
PYTHON    ?= python3
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: all check model-check cases

all: check

# MODEL
model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/make_cases.py --check

cases:
	$(PYTHON) model/make_cases.py

-include tools/synth.mk
-include tools/layout.mk
