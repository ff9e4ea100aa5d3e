# METASTABILITY OF THE SYNCHRONIZERS
BUILD     ?= build
PYTHON    ?= python3
MTBF_DIR  ?= $(BUILD)/mtbf
MTBF_JOBS ?= 3

.PHONY: mtbf

mtbf:
	$(PYTHON) analysis/mtbf/mtbf.py --work $(MTBF_DIR) --jobs $(MTBF_JOBS) --report analysis/mtbf/report.txt
