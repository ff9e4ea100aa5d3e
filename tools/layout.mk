include flow/config.mk

# SETTINGS
LAYOUT_ROOT   := $(BUILD)/$(TOP)
SYNTH_NETLIST ?= $(LAYOUT_ROOT)/synth/synth.v
SDC_FILE      ?= constraints/$(TOP)_func.sdc
LIBERTY_DIR   := $(LAYOUT_ROOT)/liberty
PYTHON        ?= python3

SCAN_DIR  := $(LAYOUT_ROOT)/scan
FP_DIR    := $(LAYOUT_ROOT)/floorplan
SLICE_DIR := $(LAYOUT_ROOT)/slices
PDN_DIR   := $(LAYOUT_ROOT)/pdn
PLACE_DIR := $(LAYOUT_ROOT)/place
ROUTE_DIR := $(LAYOUT_ROOT)/route_estimate
CHECK_DIR := $(LAYOUT_ROOT)/checks
EQ_LAYOUT_DIR := $(LAYOUT_ROOT)/eqcheck_layout

# TOOLS
# laypnr runs the Tcl stages. The Python stages need OpenDB's Python interface, which laypnr lacks, so
# openroad runs those, and the layout passes between the two as DEF. Both run on NUM_CORES threads, which
# the settings pin so that a run repeats exactly.
PNR    := laypnr -threads $(NUM_CORES) -no_splash -exit
PNR_PY := openroad -threads $(NUM_CORES) -python -exit

SLOW_LIB_FILES := $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),$(LIBERTY_DIR)/$(group)_$(vt)_SS.lib)) $(MACRO_LIB)

export DESIGN_NAME = $(TOP)
export LIB_FILES   = $(SLOW_LIB_FILES)
export SDC_FILE
export SYNTH_NETLIST

# Each stage keeps its log and its run time in seconds in its own folder.
define timed
	@mkdir -p $(1)
	@start=$$(date +%s); \
	RESULTS_DIR=$(1) $(2) > $(1)/log.txt 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(1)/runtime_s.txt; \
	tail -n 5 $(1)/log.txt; \
	if [ $$status -ne 0 ]; then echo "stage failed, see $(1)/log.txt"; exit $$status; fi
endef

.PHONY: layout scan floorplan slices pdn place layout-picture route-estimate layout-checks layout-check-selftest layout-summary eqcheck-layout

layout: place layout-picture layout-checks layout-summary

# LIBERTY
# The kit ships most slow-corner views packed, so they are unpacked once for the whole layout.
$(LIBERTY_DIR)/.done:
	@mkdir -p $(LIBERTY_DIR)
	@for vt in $(VT_FLAVORS); do for group in $(LIB_GROUPS); do \
	  set -- $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib*; \
	  if [ $$# -ne 1 ] || [ ! -f "$$1" ]; then echo "no single $$group $$vt SS library"; exit 1; fi; \
	  case $$1 in *.gz) zcat $$1 ;; *) cat $$1 ;; esac > $(LIBERTY_DIR)/$${group}_$${vt}_SS.lib; \
	done; done
	@touch $@

# SCAN SWAP
scan: $(SCAN_DIR)/scan.v
$(SCAN_DIR)/scan.v: $(SYNTH_NETLIST) flow/scan_swap.tcl flow/common.tcl flow/config.mk $(LIBERTY_DIR)/.done
	$(call timed,$(SCAN_DIR),$(PNR) flow/scan_swap.tcl)

# FLOORPLAN
floorplan: $(FP_DIR)/floorplan.def
$(FP_DIR)/floorplan.def: $(SCAN_DIR)/scan.v flow/floorplan.py flow/layout_lib.py flow/config.mk
	$(call timed,$(FP_DIR),$(PNR_PY) flow/floorplan.py $(SCAN_DIR)/scan.v $(SCAN_DIR)/scan_area.txt $@)

# SLICE REGISTERS
slices: $(SLICE_DIR)/slices.def
$(SLICE_DIR)/slices.def: $(FP_DIR)/floorplan.def flow/slice_place.py flow/layout_lib.py
	$(call timed,$(SLICE_DIR),$(PNR_PY) flow/slice_place.py $< $@)

# POWER GRID
pdn: $(PDN_DIR)/pdn.def
$(PDN_DIR)/pdn.def: $(SLICE_DIR)/slices.def flow/pdn.tcl flow/common.tcl
	$(call timed,$(PDN_DIR),INPUT_DEF=$< $(PNR) flow/pdn.tcl)

# PLACEMENT AND SCAN STITCHING
place: $(PLACE_DIR)/placed.def
$(PLACE_DIR)/placed.def: $(PDN_DIR)/pdn.def flow/place.tcl flow/scan_stitch.tcl flow/common.tcl $(SDC_FILE) $(LIBERTY_DIR)/.done
	$(call timed,$(PLACE_DIR),INPUT_DEF=$< $(PNR) flow/place.tcl)

layout-picture: doc/images/layout_placed.png
doc/images/layout_placed.png: $(PLACE_DIR)/placed.def flow/picture.py
	$(PYTHON) flow/picture.py $< $@ $(SC_LEF) $(ADDITIONAL_LEFS)

# GLOBAL ROUTE AND DROP ESTIMATE
route-estimate: $(ROUTE_DIR)/timing_global_route.txt
$(ROUTE_DIR)/timing_global_route.txt: $(PLACE_DIR)/placed.def flow/route_estimate.tcl flow/common.tcl
	$(call timed,$(ROUTE_DIR),INPUT_DEF=$< $(PNR) flow/route_estimate.tcl)

# CHECKS
layout-checks: $(PLACE_DIR)/placed.def
	$(PYTHON) tests/checks/slice_check.py --settings flow/config.mk --def $(PLACE_DIR)/placed.def \
	  --table $(SLICE_DIR)/slice_sites.csv
	$(PYTHON) tests/checks/floorplan_check.py --settings flow/config.mk --def $(PLACE_DIR)/placed.def \
	  --scan-area $(SCAN_DIR)/scan_area.txt

layout-check-selftest: $(PLACE_DIR)/placed.def
	$(PYTHON) tests/checks/selftest.py --settings flow/config.mk --def $(PLACE_DIR)/placed.def \
	  --table $(SLICE_DIR)/slice_sites.csv --scan-area $(SCAN_DIR)/scan_area.txt --work $(CHECK_DIR)

# EQUIVALENCE OF THE PLACED NETLIST
# eqcheck compares the placed netlist with the synthesized one register by register, with scan_en held
# low. The scan outputs become internal wires in both copies, since only the placed one drives them. It
# refuses paths through the build link and inputs in its own folder, so it runs in the resolved folder.
EQ_STRIP := import re, sys; text = open(sys.argv[1]).read(); \
  text = re.sub(r",\s*scan_out\s*\)\s*;", ");", text, count=1); \
  text = re.sub(r"output\s+\[8:0\]\s+scan_out\s*;", "wire [8:0] scan_out;", text, count=1); \
  open(sys.argv[2], "w").write(text)

eqcheck-layout: $(PLACE_DIR)/placed.def $(LIBERTY_DIR)/.done
	@rm -rf $(EQ_LAYOUT_DIR)
	@mkdir -p $(EQ_LAYOUT_DIR)/in
	@$(PYTHON) -c '$(EQ_STRIP)' $(SYNTH_NETLIST) $(EQ_LAYOUT_DIR)/in/golden.v
	@$(PYTHON) -c '$(EQ_STRIP)' $(PLACE_DIR)/placed.v $(EQ_LAYOUT_DIR)/in/candidate.v
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $$(realpath $(SLOW_LIB_FILES)) | sed 's/, $$//')]"; \
	  echo "registers: paired"; echo "clock: ['clk_core', 'clk_fab']"; echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; echo "budget_wall_s: 1800"; echo "threads: $(NUM_CORES)"; \
	  echo "report_json: 'report.json'"; } > $(EQ_LAYOUT_DIR)/job.yaml
	@cd $$(realpath $(EQ_LAYOUT_DIR)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	tail -n 2 eqcheck.log; }; \
	if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved equivalent"; exit 1; fi

layout-summary:
	@$(PYTHON) flow/summary.py $(LAYOUT_ROOT)
