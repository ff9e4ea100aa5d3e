include deep/config.mk

# SOURCES OF RELEASE 1.6
# Release 1.5's patched copy with the deep-buffer patch on top, RTL and bench. Like the others it must
# apply without offset or fuzz.
DP_SRC := $(DP_ROOT)/src
DP_RTL := $(addprefix $(DP_SRC)/,$(shell cat deep/files.f 2>/dev/null))

.PHONY: deep-src deep-synth deep-place deep-layout deep-%

deep-src: $(DP_SRC)/applied.txt
$(DP_SRC)/applied.txt: $(AE_SRC)/applied.txt $(DP_PATCH) deep/files.f deep/bench.f
	@rm -rf $(DP_SRC)
	@mkdir -p $(DP_SRC)
	@cp -r $(AE_SRC)/rtl $(AE_SRC)/tb $(DP_SRC)/
	@cd $(DP_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(DP_PATCH)) \
	  > patch.log 2>&1; status=$$?; cat patch.log; \
	if [ $$status -ne 0 ]; then echo "deep-src: FAIL, $(DP_PATCH) does not apply"; exit 1; fi; \
	if grep -Eq 'offset|fuzz|FAILED|reversed' patch.log; then echo "deep-src: FAIL, $(DP_PATCH) applies only loosely"; exit 1; fi
	@sed 's|^|$(DP_SRC)/|' deep/files.f > $(DP_SRC)/files.f
	@sed 's|^|$(DP_SRC)/|' deep/bench.f > $(DP_SRC)/bench.f
	@for file in $$(cat $(DP_SRC)/files.f $(DP_SRC)/bench.f); do \
	  if [ ! -f $$file ]; then echo "deep-src: FAIL, no $$file after the patch"; exit 1; fi; done
	@cp $(DP_SRC)/patch.log $@

# SYNTHESIS OF RELEASE 1.6
# The settings of release 1.3 with the 256-word macro's view in place of the 64-word one.
DP_SYNTH_DIR  := $(DP_ROOT)/synth
DP_SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_LIB_DIR)/$(DP_MACRO).lib

$(SYNTH_LIB_DIR)/$(DP_MACRO).lib: $(SYNTH_KIT_LIB)/$(DP_MACRO).lib
	@mkdir -p $(@D)
	@cp $< $@

deep-synth: $(DP_SYNTH_DIR)/synth.v
$(DP_SYNTH_DIR)/synth.v: $(DP_SRC)/applied.txt $(DP_SDC) constraints/$(TOP)_func.sdc constraints/$(TOP)_common.sdc \
  tools/synth.tcl $(DP_SYNTH_LIBS)
	@mkdir -p $(DP_SYNTH_DIR) $(SYNTH_SCRATCH)
	@rm -rf $(DP_SYNTH_DIR)/stages
	@echo "synthesis of release 1.6, $(DP_SYNTH_DIR)/synth.log"
	@TMPDIR=$(SYNTH_SCRATCH) gatesyn tools/synth.tcl $(DP_SYNTH_DIR) $(DP_SRC)/files.f $(DP_SDC) $(SYNTH_THREADS) \
	  $(DP_SYNTH_LIBS) > $(DP_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(DP_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(DP_SYNTH_DIR)/area.txt $(DP_SYNTH_DIR)/timing.txt

# LAYOUT OF RELEASE 1.6
DP_LAYOUT_VARS := LAYOUT_ROOT=$(DP_ROOT) FLOW_SETTINGS=$(DP_SETTINGS) CHECK_SETTINGS=$(DP_SETTINGS) \
  SYNTH_NETLIST=$(DP_SYNTH_DIR)/synth.v SDC_FILE=$(DP_SDC) SHIFT_SDC_FILE=$(DP_SHIFT_SDC) \
  FINAL_PICTURE=$(DP_ROOT)/pictures/layout_final.png PLACED_PICTURE=$(DP_ROOT)/pictures/layout_placed.png

deep-place: deep-synth
	$(MAKE) --no-print-directory place $(DP_LAYOUT_VARS)

deep-layout: deep-synth
	$(MAKE) --no-print-directory layout $(DP_LAYOUT_VARS)

# Any other layout rule, such as deep-cts or deep-global-route, in the folder of 1.6.
deep-%: deep-synth
	$(MAKE) --no-print-directory $* $(DP_LAYOUT_VARS)

# EQUIVALENCE WITH THE PATCHED RTL
DP_EQ_VARS := EQ_RTL_FILES="$(DP_RTL)" SYNTH_LIBS="$(DP_SYNTH_LIBS)"

.PHONY: deep-equiv-synth deep-equiv-placed deep-equiv-final
deep-equiv-synth: $(DP_SYNTH_DIR)/synth.v
	$(MAKE) eqcheck-synth $(DP_EQ_VARS) EQ_NETLIST=$< EQ_HINTS=$(DP_SYNTH_DIR)/stages EQ_DIR=$(DP_ROOT)/eqcheck_synth

deep-equiv-placed: deep-place
	$(MAKE) eqcheck-synth $(DP_EQ_VARS) EQ_NETLIST=$(DP_ROOT)/place/placed.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(DP_ROOT)/eqcheck_placed

deep-equiv-final: deep-route-repair
	$(MAKE) eqcheck-synth $(DP_EQ_VARS) EQ_NETLIST=$(DP_ROOT)/final/final.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(DP_ROOT)/eqcheck_final

# HAND-OFF VIEWS OF 1.6
deep-handoff: deep-layout
	$(MAKE) handoff $(DP_LAYOUT_VARS) HANDOFF_DIR=$(DP_ROOT)/handoff HANDOFF_WORK=$(DP_ROOT)/handoff/work \
	  HANDOFF_DEF=$(DP_ROOT)/final/final.def HANDOFF_FINAL_DEF=$(DP_ROOT)/final/final.def \
	  HANDOFF_GDS=$(DP_ROOT)/final/final.gds SCAN_CHAIN_REPORT=$(DP_ROOT)/cts/scan_chains.txt \
	  HANDOFF_FUNC_SDC=$(DP_SDC) HANDOFF_SHIFT_SDC=$(DP_SHIFT_SDC)

# OWN SCRIPTS ON THE LAYOUT OF 1.6
# The slice and floorplan checks of the placed and routed layout run through deep-layout.
DP_CHECK_VARS := FLOW_SETTINGS=$(DP_SETTINGS) SCAN_MODELS="$(wildcard tb/cells/*.sv) $(DP_SRC)/tb/$(DP_MACRO).sv"
DP_SCAN_DIR   ?= $(DP_ROOT)/checks/scan
DP_VT_DIR     ?= $(DP_ROOT)/checks/vt

.PHONY: deep-handoff deep-check-scan deep-check-scan-placed deep-check-vt deep-check-models deep-check-spares \
  deep-check-spares-placed deep-check-spares-selftest deep-layout-check-selftest deep-xcheck deep-unit

deep-check-scan:
	$(MAKE) check-scan $(DP_CHECK_VARS) NETLIST=$(DP_ROOT)/final/final.v \
	  SCAN_CHAIN_REPORT=$(DP_ROOT)/cts/scan_chains.txt SCAN_CHECK_DIR=$(DP_SCAN_DIR) SCAN_SETTINGS=$(DP_SETTINGS)

deep-check-scan-placed:
	$(MAKE) check-scan $(DP_CHECK_VARS) NETLIST=$(DP_ROOT)/place/placed.v \
	  SCAN_CHAIN_REPORT=$(DP_ROOT)/place/scan_chains.txt SCAN_CHECK_DIR=$(DP_ROOT)/checks/scan_placed \
	  SCAN_SETTINGS=$(DP_SETTINGS)

deep-check-vt:
	$(MAKE) check-vt $(DP_CHECK_VARS) DEF=$(DP_ROOT)/final/final.def VT_CHECK_DIR=$(DP_VT_DIR)

deep-check-models:
	$(MAKE) check-models $(DP_CHECK_VARS) CHECK_FINAL_DEF=$(DP_ROOT)/final/final.def \
	  CHECK_FINAL_SPEF=$(DP_ROOT)/final/final.spef MODEL_VIEW_DIR=$(DP_ROOT)/handoff \
	  MODEL_CHECK_DIR=$(DP_ROOT)/checks/models MODEL_SDC_func=$(DP_SDC) MODEL_SDC_shift=$(DP_SHIFT_SDC)

# Scan links timed in shift, and the self-test of the check on this layout.
.PHONY: deep-check-shift-links deep-check-shift-links-selftest
deep-check-shift-links:
	$(MAKE) check-shift-links $(DP_CHECK_VARS) CHECK_FINAL_DEF=$(DP_ROOT)/final/final.def CHECK_FINAL_SPEF=$(DP_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(DP_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(DP_ROOT)/checks/shift_links \
	  SHIFT_LINK_SDC="$(DP_SHIFT_SDC) $(SHIFT_GATES_SDC)"

deep-check-shift-links-selftest:
	$(MAKE) check-shift-links-selftest $(DP_CHECK_VARS) CHECK_FINAL_DEF=$(DP_ROOT)/final/final.def CHECK_FINAL_SPEF=$(DP_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(DP_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(DP_ROOT)/checks/shift_links \
	  SHIFT_LINK_SDC="$(DP_SHIFT_SDC) $(SHIFT_GATES_SDC)"

deep-check-spares:
	$(PYTHON) tests/checks/spare_check.py --settings $(DP_SETTINGS) --def $(DP_ROOT)/final/final.def

deep-check-spares-placed:
	$(PYTHON) tests/checks/spare_check.py --settings $(DP_SETTINGS) --def $(DP_ROOT)/place/placed.def

deep-check-spares-selftest:
	$(PYTHON) tests/checks/spare_selftest.py --settings $(DP_SETTINGS) --def $(DP_ROOT)/place/placed.def \
	  --work $(DP_ROOT)/checks/spares_selftest

deep-layout-check-selftest:
	$(MAKE) --no-print-directory layout-check-selftest $(DP_LAYOUT_VARS)

# FOUR-STATE RESET CHECK, UNIT BENCH AND HAND-MADE MUTANTS ON THE PATCHED COPY
deep-xcheck: $(DP_SRC)/applied.txt
	XCHECK_DIR=$(DP_ROOT)/xcheck bash tests/xcheck.sh $(DP_SRC)/files.f $(DP_SRC)/bench.f

deep-unit: $(DP_SRC)/applied.txt
	UNIT_DIR=$(DP_ROOT)/unit UNIT_LISTS="tests/unit/deep/*.f" bash tests/unit/run.sh

# SRAM CLOCK TAPS OF 1.6
deep-taps: deep-synth
	$(MAKE) --no-print-directory lp-taps-run $(DP_LAYOUT_VARS) LP_TAPS_DIR=$(DP_ROOT)/taps

# CONGESTION MAP OF THE GLOBAL ROUTE
.PHONY: deep-congestion-map
deep-congestion-map: $(DP_ROOT)/global_route/global.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --guide $(DP_ROOT)/global_route/route.guide --def $(DP_ROOT)/global_route/global.def \
	  --out $(DP_ROOT)/pictures/congestion.png

# PATHS THAT THE FLOORPLAN STRETCHES, PLACED AND ROUTED
.PHONY: deep-classes deep-classes-run
deep-classes: $(DP_ROOT)/final/final.def flow/class_slack.tcl
	$(MAKE) --no-print-directory deep-classes-run $(DP_LAYOUT_VARS)

deep-classes-run:
	$(call timed,$(DP_ROOT)/classes_placed,INPUT_DEF=$(DP_ROOT)/place/placed.def INPUT_SPEF= SDC_FILE=$(DP_SDC) \
	  RECORD_CLOCK_TREE=0 RECORD_LABEL=placed CLASS_SET=deep $(PNR) flow/class_slack.tcl)
	$(call timed,$(DP_ROOT)/classes_final,INPUT_DEF=$(DP_ROOT)/final/final.def INPUT_SPEF=$(DP_ROOT)/final/final.spef \
	  SDC_FILE=$(DP_SDC) RECORD_CLOCK_TREE=1 RECORD_LABEL=routed CLASS_SET=deep $(PNR) flow/class_slack.tcl)
	@cat $(DP_ROOT)/classes_placed/classes.txt $(DP_ROOT)/classes_final/classes.txt
