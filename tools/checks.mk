# SETTINGS
CHECKS_ROOT         := $(BUILD)/$(TOP)/checks
CHECK_FINAL_NETLIST := $(BUILD)/$(TOP)/final/final.v
CHECK_FINAL_DEF     := $(BUILD)/$(TOP)/final/final.def
NETLIST             ?= $(if $(wildcard $(CHECK_FINAL_NETLIST)),$(CHECK_FINAL_NETLIST),$(BUILD)/$(TOP)/place/placed.v)
SCAN_CHAIN_REPORT   ?= $(if $(filter $(CHECK_FINAL_NETLIST),$(NETLIST)),$(BUILD)/$(TOP)/cts/scan_chains.txt,$(BUILD)/$(TOP)/place/scan_chains.txt)
SCAN_CHECK_DIR      ?= $(CHECKS_ROOT)/scan
SCAN_SELFTEST_DIR   := $(CHECKS_ROOT)/scan_selftest
SCAN_SIMULATOR      ?= poppy
SCAN_TIMEOUT_S      ?= 900
SCAN_CELL_LIBS      := $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),$(BUILD)/$(TOP)/liberty/$(group)_$(vt)_SS.lib))
SCAN_MODELS         := $(wildcard tb/cells/*.sv) tb/fakeram7_64x256.sv
VT_CHECK_DIR        := $(CHECKS_ROOT)/vt
VT_LIMIT_PCT        ?= 25
VT_LEFS             := $(SC_LEF) $(ADDITIONAL_LEFS)

# SIMULATORS
# Each takes the check's folder and runs scan_shift_tb from its files.f. Poppy runs in four states with
# every flop unknown at the start, and Verilator starts the flops at random values.
SCAN_SIM_poppy = poppy sim -nospecify --timescale 1ns/1ps -f $(1)/files.f --top scan_shift_tb --seed 1 \
  --threads $(NUM_CORES)
SCAN_SIM_verilator = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -O1 --top-module scan_shift_tb -f $(1)/files.f --Mdir $(1)/obj \
  -j $(NUM_CORES) -o scan_shift_sim > $(1)/build.log 2>&1 && $(1)/obj/scan_shift_sim +verilator+rand+reset+2 \
  +verilator+seed+1

.PHONY: check-scan check-scan-selftest check-vt check-vt-selftest

# SCAN SHIFT
check-scan: $(BUILD)/$(TOP)/liberty/.done
	@if [ ! -f "$(NETLIST)" ]; then echo "check-scan: FAIL, no netlist $(NETLIST)"; exit 2; fi
	@if [ -z '$(call SCAN_SIM_$(SCAN_SIMULATOR),x)' ]; then echo "check-scan: FAIL, no command for the simulator $(SCAN_SIMULATOR)"; exit 2; fi
	@rm -rf $(SCAN_CHECK_DIR)
	@mkdir -p $(SCAN_CHECK_DIR)
	@echo "scan shift of $(NETLIST) in $(SCAN_SIMULATOR), $(SCAN_CHECK_DIR)"
	@$(PYTHON) tests/checks/scan_shift.py prepare --netlist $(NETLIST) \
	  $(if $(wildcard $(SCAN_CHAIN_REPORT)),--chains $(SCAN_CHAIN_REPORT)) --liberty $(SCAN_CELL_LIBS) \
	  --model $(SCAN_MODELS) --work $(SCAN_CHECK_DIR)
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT_S) sh -c '$(call SCAN_SIM_$(SCAN_SIMULATOR),$(SCAN_CHECK_DIR))' > $(SCAN_CHECK_DIR)/simulation.log 2>&1; \
	status=$$?; echo $$(( $$(date +%s) - start )) > $(SCAN_CHECK_DIR)/runtime_s.txt; \
	echo "simulation: exit $$status after $$(cat $(SCAN_CHECK_DIR)/runtime_s.txt) s, $(SCAN_CHECK_DIR)/simulation.log"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(SCAN_CHECK_DIR)/*.log; \
	  echo "check-scan: FAIL, the simulation did not run to its end"; exit 2; fi
	@$(PYTHON) tests/checks/scan_shift.py judge --work $(SCAN_CHECK_DIR) --log $(SCAN_CHECK_DIR)/simulation.log \
	  > $(SCAN_CHECK_DIR)/result.txt; status=$$?; cat $(SCAN_CHECK_DIR)/result.txt; exit $$status

# The check must fail on a copy of the netlist with one chain cut (a scan input tied low, which the trace
# sees) and on one with a scan enable tied low (which only the simulation sees), each on that chain alone.
# It must also fail whenever it cannot run: no netlist, no simulator, or a simulation cut short.
SCAN_BROKEN := SI:3 SE:5

check-scan-selftest: $(BUILD)/$(TOP)/liberty/.done
	@rm -rf $(SCAN_SELFTEST_DIR)
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@for fault in $(SCAN_BROKEN); do \
	  pin=$${fault%%:*}; chain=$${fault##*:}; work=$(SCAN_SELFTEST_DIR)/$$pin; \
	  $(PYTHON) tests/checks/scan_shift.py cut --netlist $(NETLIST) --chains $(SCAN_CHAIN_REPORT) \
	    --liberty $(SCAN_CELL_LIBS) --chain $$chain --pin $$pin --out $$work.v || exit 1; \
	  if $(MAKE) --no-print-directory check-scan NETLIST=$$work.v SCAN_CHECK_DIR=$$work > $$work.log 2>&1; then \
	    echo "FAIL: the check passed a netlist with chain $$chain broken"; exit 1; fi; \
	  grep '^FAIL' $$work/result.txt || { echo "FAIL: no result, see $$work.log"; exit 1; }; \
	  if grep '^FAIL: chain' $$work/result.txt | grep -v "^FAIL: chain $$chain[ :]"; then \
	    echo "FAIL: other chains failed too"; exit 1; fi; \
	  echo "pass: the netlist with chain $$chain broken at $$pin fails on that chain alone"; \
	done
	@for case in "NETLIST=$(SCAN_SELFTEST_DIR)/missing.v" "SCAN_SIMULATOR=none" "SCAN_TIMEOUT_S=0.01"; do \
	  if $(MAKE) --no-print-directory check-scan SCAN_CHECK_DIR=$(SCAN_SELFTEST_DIR)/cannot_run "$$case" \
	    > $(SCAN_SELFTEST_DIR)/cannot_run.log 2>&1; then echo "FAIL: the check passed with $$case"; exit 1; fi; \
	  echo "pass: $$case fails, $$(grep 'check-scan: FAIL' $(SCAN_SELFTEST_DIR)/cannot_run.log)"; \
	done

# VT SHARE
# DEF= or NETLIST= chooses the input; the placed layout is the default until the final one exists.
VT_INPUT = $(if $(DEF),--def $(DEF),$(if $(filter command line,$(origin NETLIST)),--netlist $(NETLIST),--def $(if $(wildcard $(CHECK_FINAL_DEF)),$(CHECK_FINAL_DEF),$(BUILD)/$(TOP)/place/placed.def)))

check-vt:
	@mkdir -p $(VT_CHECK_DIR)
	@$(PYTHON) tests/checks/vt_share.py $(VT_INPUT) --lef $(VT_LEFS) --limit $(VT_LIMIT_PCT) \
	  > $(VT_CHECK_DIR)/result.txt; status=$$?; cat $(VT_CHECK_DIR)/result.txt; exit $$status

check-vt-selftest:
	@mkdir -p $(VT_CHECK_DIR)
	@if $(PYTHON) tests/checks/vt_share.py --def tests/cases/vt_share_slvt_over.def --lef $(VT_LEFS) \
	  --limit $(VT_LIMIT_PCT) > $(VT_CHECK_DIR)/selftest.txt; then \
	  cat $(VT_CHECK_DIR)/selftest.txt; echo "FAIL: the check passed a layout over the SLVT limit"; exit 1; fi
	@grep '^FAIL' $(VT_CHECK_DIR)/selftest.txt
	@echo "pass: the layout over the SLVT limit fails"
