# SETTINGS
CHECKS_ROOT         := $(BUILD)/$(TOP)/checks
CHECK_FINAL_NETLIST := $(BUILD)/$(TOP)/final/final.v
CHECK_FINAL_DEF     := $(BUILD)/$(TOP)/final/final.def
CHECK_FINAL_SPEF    := $(BUILD)/$(TOP)/final/final.spef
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
	  --model $(SCAN_MODELS) --work $(SCAN_CHECK_DIR) $(if $(SCAN_SETTINGS),--settings $(SCAN_SETTINGS))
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

# TIMING MODELS AGAINST THE BLOCK
# The block is timed on its final layout, and each hand-off model in a harness that wires every port of
# the model to a top port of the same name. Both take the same constraints, one mode and one corner a
# session. The harness also reads the driving cell's library, and the SRAM's view so that the constraints
# find every cell that they name.
MODEL_CHECK_DIR    ?= $(CHECKS_ROOT)/models
MODEL_SELFTEST_DIR := $(CHECKS_ROOT)/models_selftest
MODEL_VIEW_DIR     ?= $(BUILD)/$(TOP)/handoff
# The models' arcs are tables in slew and load, written without the clock ports' driving cell, and the
# harness derates each delay arc as a whole where the block derates every cell and net. In run r07 these
# moved no group by more than 7.5 ps (rst_fab_n, setup at SS), so the check allows 10 ps. No boundary
# path runs through an SRAM. The block's credit for the clock tree that it shares with its reference register
# is taken out of the comparison instead, since it reached 37 ps.
MODEL_TOLERANCE_PS ?= 10
MODEL_LIB_func_SS  ?= $(MODEL_VIEW_DIR)/$(TOP)_ss.lib
MODEL_LIB_func_FF  ?= $(MODEL_VIEW_DIR)/$(TOP)_ff.lib
MODEL_LIB_shift_SS ?= $(MODEL_VIEW_DIR)/$(TOP)_shift_ss.lib
MODEL_LIB_shift_FF ?= $(MODEL_VIEW_DIR)/$(TOP)_shift_ff.lib
MODEL_LIBERTY_ARGS = --liberty func_SS=$(MODEL_LIB_func_SS) --liberty func_FF=$(MODEL_LIB_func_FF) \
  --liberty shift_SS=$(MODEL_LIB_shift_SS) --liberty shift_FF=$(MODEL_LIB_shift_FF)
MODEL_SDC_func     ?= constraints/$(TOP)_func.sdc
MODEL_SDC_shift    ?= constraints/$(TOP)_shift.sdc
# The block is timed in shift with the gates' file after the mode's, as the sign-off reads it. The harness has
# no clock gate, and reads the mode's file alone: it compares the scan ports, not scan_en.
MODEL_BLOCK_SDC_func  = $(MODEL_SDC_func)
MODEL_BLOCK_SDC_shift = $(MODEL_SDC_shift) $(SHIFT_GATES_SDC)
MODEL_BLOCK_LIBS_SS = $(SLOW_LIB_FILES)
MODEL_BLOCK_LIBS_FF = $(FAST_LIB_FILES)
MODEL_INPUTS = $(CHECK_FINAL_DEF) $(CHECK_FINAL_SPEF) $(MODEL_LIB_func_SS) $(MODEL_LIB_func_FF) \
  $(MODEL_LIB_shift_SS) $(MODEL_LIB_shift_FF)

# $(1) mode, $(2) corner
define model_sessions
	$(call timed,$(MODEL_CHECK_DIR)/block_$(1)_$(2),MODEL_SIDE=block MODEL_MODE=$(1) MODEL_CORNER=$(2) \
	  INPUT_DEF=$(CHECK_FINAL_DEF) SPEF_FILE=$(CHECK_FINAL_SPEF) LIB_FILES="$(MODEL_BLOCK_LIBS_$(2))" \
	  SDC_FILE="$(MODEL_BLOCK_SDC_$(1))" RESULT_FILE=$(MODEL_CHECK_DIR)/block/$(1)_$(2).txt \
	  $(PNR) tests/checks/model_timing.tcl)
	$(call timed,$(MODEL_CHECK_DIR)/model_$(1)_$(2),MODEL_SIDE=model MODEL_MODE=$(1) MODEL_CORNER=$(2) \
	  LIB_FILES="$(MODEL_LIB_$(1)_$(2)) $(LIBERTY_DIR)/INVBUF_LVT_$(2).lib $(MACRO_LIB)" \
	  HARNESS_NETLIST=$(MODEL_CHECK_DIR)/harness.v HARNESS_TOP=$(TOP)_harness \
	  REFERENCE_FILE=$(MODEL_CHECK_DIR)/block/$(1)_$(2).txt SDC_FILE=$(MODEL_SDC_$(1)) \
	  RESULT_FILE=$(MODEL_CHECK_DIR)/model/$(1)_$(2).txt $(PNR) tests/checks/model_timing.tcl)
endef

.PHONY: check-models check-models-selftest

check-models: $(LIBERTY_DIR)/.done $(LIBERTY_DIR)/.fast_done
	@for file in $(MODEL_INPUTS); do \
	  if [ ! -f $$file ]; then echo "check-models: FAIL, no $$file"; exit 2; fi; done
	@rm -rf $(MODEL_CHECK_DIR)
	@mkdir -p $(MODEL_CHECK_DIR)/block $(MODEL_CHECK_DIR)/model
	@$(PYTHON) tests/checks/model_check.py harness --liberty $(MODEL_LIB_func_SS) --top $(TOP)_harness \
	  --out $(MODEL_CHECK_DIR)/harness.v
	$(call model_sessions,func,SS)
	$(call model_sessions,func,FF)
	$(call model_sessions,shift,SS)
	$(call model_sessions,shift,FF)
	@$(PYTHON) tests/checks/model_check.py compare --block $(MODEL_CHECK_DIR)/block --model $(MODEL_CHECK_DIR)/model \
	  --tolerance $(MODEL_TOLERANCE_PS) --table $(MODEL_CHECK_DIR)/comparison.txt $(MODEL_LIBERTY_ARGS)

# Each edited model must fail on the group that was moved, and on nothing that passed before. The check
# must also fail when a model is missing or a result line can't be read.
MODEL_SKEWED := west_inputs:setup:func:SS scan_in:hold:shift:FF

check-models-selftest: $(LIBERTY_DIR)/.done $(LIBERTY_DIR)/.fast_done
	@rm -rf $(MODEL_SELFTEST_DIR)
	@mkdir -p $(MODEL_SELFTEST_DIR)
	@$(MAKE) --no-print-directory check-models MODEL_CHECK_DIR=$(MODEL_SELFTEST_DIR)/clean > $(MODEL_SELFTEST_DIR)/clean.log 2>&1; \
	grep -q ' comparisons ' $(MODEL_SELFTEST_DIR)/clean.log || { tail -n 20 $(MODEL_SELFTEST_DIR)/clean.log; \
	  echo "FAIL: the check did not compare the unchanged models"; exit 1; }
	@for case in $(MODEL_SKEWED); do \
	  set -- $$(echo $$case | tr : ' '); group=$$1; check=$$2; mode=$$3; corner=$$4; \
	  work=$(MODEL_SELFTEST_DIR)/$${group}_$$check; \
	  case $$mode.$$corner in func.SS) model=$(MODEL_LIB_func_SS) ;; func.FF) model=$(MODEL_LIB_func_FF) ;; \
	    shift.SS) model=$(MODEL_LIB_shift_SS) ;; *) model=$(MODEL_LIB_shift_FF) ;; esac; \
	  $(PYTHON) tests/checks/model_check.py skew --liberty $$model --group $$group --check $$check --ps 30 \
	    --out $$work.lib || exit 1; \
	  if $(MAKE) --no-print-directory check-models MODEL_CHECK_DIR=$$work MODEL_LIB_$${mode}_$$corner=$$work.lib \
	    > $$work.log 2>&1; then echo "FAIL: the check passed a model with $$group $$check moved by 30 ps"; exit 1; fi; \
	  grep 'differs by' $(MODEL_SELFTEST_DIR)/clean.log | sort > $$work.before; \
	  grep 'differs by' $$work.log | sort > $$work.after; \
	  comm -13 $$work.before $$work.after > $$work.new; \
	  if ! grep -q "^FAIL: $$mode $$group $$corner $$check " $$work.new || grep -v " $$group " $$work.new; then \
	    cat $$work.new; echo "FAIL: the model with $$group $$check moved does not fail on that group alone"; exit 1; fi; \
	  echo "pass: $$(cat $$work.new)"; \
	done
	@if $(MAKE) --no-print-directory check-models MODEL_CHECK_DIR=$(MODEL_SELFTEST_DIR)/missing \
	  MODEL_LIB_func_FF=$(MODEL_SELFTEST_DIR)/missing.lib > $(MODEL_SELFTEST_DIR)/missing.log 2>&1; then \
	  echo "FAIL: the check passed without the FF model"; exit 1; fi
	@echo "pass: a missing model fails, $$(grep 'check-models: FAIL' $(MODEL_SELFTEST_DIR)/missing.log)"
	@cp -r $(MODEL_SELFTEST_DIR)/clean $(MODEL_SELFTEST_DIR)/unparsed
	@echo "slack func SS west_inputs setup" >> $(MODEL_SELFTEST_DIR)/unparsed/model/func_SS.txt
	@if $(PYTHON) tests/checks/model_check.py compare --block $(MODEL_SELFTEST_DIR)/unparsed/block \
	  --model $(MODEL_SELFTEST_DIR)/unparsed/model --tolerance $(MODEL_TOLERANCE_PS) \
	  --table $(MODEL_SELFTEST_DIR)/unparsed/comparison.txt $(MODEL_LIBERTY_ARGS) > $(MODEL_SELFTEST_DIR)/unparsed.log 2>&1; then \
	  echo "FAIL: the check passed a result with a cut line"; exit 1; fi
	@echo "pass: a cut result line fails, $$(grep 'FAIL' $(MODEL_SELFTEST_DIR)/unparsed.log)"

# SCAN LINKS TIMED IN SHIFT
# The finished layout is timed in shift at SS and at FF, one corner a session, with the constraints as the
# sign-off reads them, and every flip-flop of the scan chain table must have a timed SI pin with no
# negative slack. The self-test runs the check with the shift mode's own file alone, which holds scan_en
# at its port and leaves the registers behind the clock gates unclocked: it must fall short of the table.
# A missing chain table and an unreadable result must fail too.
SHIFT_LINK_DIR    ?= $(BUILD)/$(TOP)/checks/shift_links
SHIFT_LINK_SDC    ?= $(SHIFT_SDC_FILE) $(SHIFT_GATES_SDC)
SHIFT_LINK_CHAINS ?= $(BUILD)/$(TOP)/handoff/$(TOP)_scan_chains.csv
SHIFT_LINK_INPUTS  = $(CHECK_FINAL_DEF) $(CHECK_FINAL_SPEF) $(SHIFT_LINK_CHAINS)
# The sessions run in OpenROAD, whose timer the sign-off runs. laypnr's own timer clocks the registers behind
# a gate whose SE pin is held at 1, so in laypnr the self-test's port-held run times every link and passes.
SHIFT_LINK_TIMER  := openroad -threads $(NUM_CORES) -no_splash -exit

define shift_link_session
	$(call timed,$(SHIFT_LINK_DIR)/session_$(1),INPUT_DEF=$(CHECK_FINAL_DEF) SPEF_FILE=$(CHECK_FINAL_SPEF) \
	  LIB_FILES="$(MODEL_BLOCK_LIBS_$(1))" SDC_FILE="$(SHIFT_LINK_SDC)" LINK_CORNER=$(1) \
	  RESULT_FILE=$(SHIFT_LINK_DIR)/$(1).txt $(SHIFT_LINK_TIMER) tests/checks/shift_links.tcl)
endef

.PHONY: check-shift-links check-shift-links-selftest

check-shift-links: $(LIBERTY_DIR)/.done $(LIBERTY_DIR)/.fast_done
	@for file in $(SHIFT_LINK_INPUTS); do \
	  if [ ! -f $$file ]; then echo "shift links: FAIL, no $$file"; exit 2; fi; done
	@rm -rf $(SHIFT_LINK_DIR)
	@mkdir -p $(SHIFT_LINK_DIR)
	@echo "shift links of $(CHECK_FINAL_DEF) with $(SHIFT_LINK_SDC)"
	$(call shift_link_session,SS)
	$(call shift_link_session,FF)
	@$(PYTHON) tests/checks/shift_links.py --chains $(SHIFT_LINK_CHAINS) \
	  --result $(SHIFT_LINK_DIR)/SS.txt --result $(SHIFT_LINK_DIR)/FF.txt

check-shift-links-selftest: $(LIBERTY_DIR)/.done $(LIBERTY_DIR)/.fast_done
	@mkdir -p $(SHIFT_LINK_DIR)_selftest
	@if $(MAKE) --no-print-directory check-shift-links SHIFT_LINK_DIR=$(SHIFT_LINK_DIR)_selftest/port \
	  SHIFT_LINK_SDC="$(firstword $(SHIFT_LINK_SDC))" > $(SHIFT_LINK_DIR)_selftest/port.log 2>&1; then \
	  echo "FAIL: the check passed with scan_en held at its port"; exit 1; fi
	@grep -q '^shift links SS: FAIL' $(SHIFT_LINK_DIR)_selftest/port.log && \
	  grep -q '^shift links FF: FAIL' $(SHIFT_LINK_DIR)_selftest/port.log || { \
	  tail -n 20 $(SHIFT_LINK_DIR)_selftest/port.log; echo "FAIL: the port-held run did not fail on its counts"; exit 1; }
	@echo "pass: with scan_en held at its port:"; grep '^shift links [SF][SF]:' $(SHIFT_LINK_DIR)_selftest/port.log
	@if $(MAKE) --no-print-directory check-shift-links SHIFT_LINK_DIR=$(SHIFT_LINK_DIR)_selftest/missing \
	  SHIFT_LINK_CHAINS=$(SHIFT_LINK_DIR)_selftest/missing.csv > $(SHIFT_LINK_DIR)_selftest/missing.log 2>&1; then \
	  echo "FAIL: the check passed without a chain table"; exit 1; fi
	@echo "pass: a missing chain table fails, $$(grep 'shift links: FAIL' $(SHIFT_LINK_DIR)_selftest/missing.log)"
	@printf 'corner SS flops 1 timed 1\n' > $(SHIFT_LINK_DIR)_selftest/unparsed.txt
	@if $(PYTHON) tests/checks/shift_links.py --chains $(SHIFT_LINK_CHAINS) --corners SS \
	  --result $(SHIFT_LINK_DIR)_selftest/unparsed.txt > $(SHIFT_LINK_DIR)_selftest/unparsed.log 2>&1; then \
	  echo "FAIL: the check passed an unreadable result"; exit 1; fi
	@echo "pass: an unreadable result fails, $$(cat $(SHIFT_LINK_DIR)_selftest/unparsed.log)"
