# PLACEMENT GATE
# CI stops the flow at placement on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. A warning of the timer while the constraints are read
# means that a name matched nothing.
GATE_DIR ?= $(LAYOUT_ROOT)/place_gate
GATE_DEF ?= $(PLACE_DIR)/placed.def

.PHONY: place-gate
place-gate: $(GATE_DEF) flow/place_gate.tcl flow/common.tcl $(LIBERTY_DIR)/.done
	@mkdir -p $(GATE_DIR)
	@INPUT_DEF=$(GATE_DEF) $(PNR) flow/place_gate.tcl > $(GATE_DIR)/log.txt 2>&1; status=$$?; \
	sed -n '/^CHECK constraints read/,/^CHECK constraints done/p' $(GATE_DIR)/log.txt | grep -E 'WARNING|ERROR' > $(GATE_DIR)/sdc_warnings.txt; \
	grep -E '^(FAULT|PASS)' $(GATE_DIR)/log.txt; \
	if [ -s $(GATE_DIR)/sdc_warnings.txt ]; then cat $(GATE_DIR)/sdc_warnings.txt; echo "FAULT constraints: a name matched nothing or a command failed"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 20 $(GATE_DIR)/log.txt; echo "placement gate failed"; exit 1; fi; \
	grep -q '^PASS placement gate' $(GATE_DIR)/log.txt || { echo "placement gate: no verdict"; exit 1; }
