include deep_lp/config.mk

# SOURCES OF RELEASE 1.7
# Release 1.6's patched copy with the register gates on top. The patch touches the RTL alone, and like the
# others it must apply without offset or fuzz.
DL_SRC := $(DL_ROOT)/src
DL_RTL := $(addprefix $(DL_SRC)/,$(shell cat deep_lp/files.f 2>/dev/null))

.PHONY: deep-lp-src deep-lp-synth deep-lp-place deep-lp-layout deep-lp-%

deep-lp-src: $(DL_SRC)/applied.txt
$(DL_SRC)/applied.txt: $(DP_SRC)/applied.txt $(DL_PATCH) deep_lp/files.f deep_lp/bench.f
	@rm -rf $(DL_SRC)
	@mkdir -p $(DL_SRC)
	@cp -r $(DP_SRC)/rtl $(DP_SRC)/tb $(DL_SRC)/
	@cd $(DL_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(DL_PATCH)) \
	  > patch.log 2>&1; status=$$?; cat patch.log; \
	if [ $$status -ne 0 ]; then echo "deep-lp-src: FAIL, $(DL_PATCH) does not apply"; exit 1; fi; \
	if grep -Eq 'offset|fuzz|FAILED|reversed' patch.log; then echo "deep-lp-src: FAIL, $(DL_PATCH) applies only loosely"; exit 1; fi; \
	if grep -q '^+++ pb/tb/' $(abspath $(DL_PATCH)); then echo "deep-lp-src: FAIL, $(DL_PATCH) changes the bench"; exit 1; fi
	@sed 's|^|$(DL_SRC)/|' deep_lp/files.f > $(DL_SRC)/files.f
	@sed 's|^|$(DL_SRC)/|' deep_lp/bench.f > $(DL_SRC)/bench.f
	@for file in $$(cat $(DL_SRC)/files.f $(DL_SRC)/bench.f); do \
	  if [ ! -f $$file ]; then echo "deep-lp-src: FAIL, no $$file after the patch"; exit 1; fi; done
	@cp $(DL_SRC)/patch.log $@

# SYNTHESIS OF RELEASE 1.7
# The settings of release 1.6.
DL_SYNTH_DIR := $(DL_ROOT)/synth

deep-lp-synth: $(DL_SYNTH_DIR)/synth.v
$(DL_SYNTH_DIR)/synth.v: $(DL_SRC)/applied.txt $(DL_SDC) constraints/$(TOP)_func.sdc constraints/$(TOP)_common.sdc \
  tools/synth.tcl $(DP_SYNTH_LIBS)
	@mkdir -p $(DL_SYNTH_DIR) $(SYNTH_SCRATCH)
	@rm -rf $(DL_SYNTH_DIR)/stages
	@echo "synthesis of release 1.7, $(DL_SYNTH_DIR)/synth.log"
	@TMPDIR=$(SYNTH_SCRATCH) gatesyn tools/synth.tcl $(DL_SYNTH_DIR) $(DL_SRC)/files.f $(DL_SDC) $(SYNTH_THREADS) \
	  $(DP_SYNTH_LIBS) > $(DL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(DL_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(DL_SYNTH_DIR)/area.txt $(DL_SYNTH_DIR)/timing.txt

# LAYOUT OF RELEASE 1.7
DL_LAYOUT_VARS := LAYOUT_ROOT=$(DL_ROOT) FLOW_SETTINGS=$(DL_SETTINGS) CHECK_SETTINGS=$(DL_SETTINGS) \
  SYNTH_NETLIST=$(DL_SYNTH_DIR)/synth.v SDC_FILE=$(DL_SDC) SHIFT_SDC_FILE=$(DL_SHIFT_SDC) \
  FINAL_PICTURE=$(DL_ROOT)/pictures/layout_final.png PLACED_PICTURE=$(DL_ROOT)/pictures/layout_placed.png

deep-lp-place: deep-lp-synth
	$(MAKE) --no-print-directory place $(DL_LAYOUT_VARS)

deep-lp-layout: deep-lp-synth
	$(MAKE) --no-print-directory layout $(DL_LAYOUT_VARS)

# Any other layout rule, such as deep-lp-cts or deep-lp-global-route, in the folder of 1.7.
deep-lp-%: deep-lp-synth
	$(MAKE) --no-print-directory $* $(DL_LAYOUT_VARS)

# EQUIVALENCE
# Every netlist of 1.7 is proved against 1.7's RTL. The synthesized netlist is also proved against release
# 1.6's RTL at the ports, for every power-up of the netlist, which with the first proof shows 1.7's RTL
# equal to 1.6's there. The checker left the new gates without partner when asked to pair registers with
# gates read as enables, so the register-for-register claim rests on the specification's argument.
DL_EQ_VARS := EQ_RTL_FILES="$(DL_RTL)" SYNTH_LIBS="$(DP_SYNTH_LIBS)"

.PHONY: deep-lp-equiv-synth deep-lp-equiv-release deep-lp-equiv-placed deep-lp-equiv-final
deep-lp-equiv-synth: $(DL_SYNTH_DIR)/synth.v
	$(MAKE) eqcheck-synth $(DL_EQ_VARS) EQ_NETLIST=$< EQ_HINTS=$(DL_SYNTH_DIR)/stages EQ_DIR=$(DL_ROOT)/eqcheck_synth

deep-lp-equiv-release: $(DL_SYNTH_DIR)/synth.v $(DP_SRC)/applied.txt
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(DP_RTL)" SYNTH_LIBS="$(DP_SYNTH_LIBS)" EQ_NETLIST=$< EQ_HINTS= \
	  EQ_DIR=$(DL_ROOT)/eqcheck_release

deep-lp-equiv-placed: deep-lp-place
	$(MAKE) eqcheck-synth $(DL_EQ_VARS) EQ_NETLIST=$(DL_ROOT)/place/placed.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(DL_ROOT)/eqcheck_placed

deep-lp-equiv-final: deep-lp-route-repair
	$(MAKE) eqcheck-synth $(DL_EQ_VARS) EQ_NETLIST=$(DL_ROOT)/final/final.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(DL_ROOT)/eqcheck_final

# HAND-OFF VIEWS OF 1.7
deep-lp-handoff: deep-lp-layout
	$(MAKE) handoff $(DL_LAYOUT_VARS) HANDOFF_DIR=$(DL_ROOT)/handoff HANDOFF_WORK=$(DL_ROOT)/handoff/work \
	  HANDOFF_DEF=$(DL_ROOT)/final/final.def HANDOFF_FINAL_DEF=$(DL_ROOT)/final/final.def \
	  HANDOFF_GDS=$(DL_ROOT)/final/final.gds SCAN_CHAIN_REPORT=$(DL_ROOT)/cts/scan_chains.txt \
	  HANDOFF_FUNC_SDC=$(DL_SDC) HANDOFF_SHIFT_SDC=$(DL_SHIFT_SDC)

# OWN SCRIPTS ON THE LAYOUT OF 1.7
DL_CHECK_VARS := FLOW_SETTINGS=$(DL_SETTINGS) SCAN_MODELS="$(wildcard tb/cells/*.sv) $(DL_SRC)/tb/$(DL_MACRO).sv"
DL_SCAN_DIR   ?= $(DL_ROOT)/checks/scan
DL_VT_DIR     ?= $(DL_ROOT)/checks/vt

.PHONY: deep-lp-handoff deep-lp-check-scan deep-lp-check-scan-placed deep-lp-check-vt deep-lp-check-models \
  deep-lp-check-spares deep-lp-check-spares-placed deep-lp-check-spares-selftest deep-lp-layout-check-selftest \
  deep-lp-xcheck deep-lp-unit

deep-lp-check-scan:
	$(MAKE) check-scan $(DL_CHECK_VARS) NETLIST=$(DL_ROOT)/final/final.v \
	  SCAN_CHAIN_REPORT=$(DL_ROOT)/cts/scan_chains.txt SCAN_CHECK_DIR=$(DL_SCAN_DIR) SCAN_SETTINGS=$(DL_SETTINGS)

deep-lp-check-scan-placed:
	$(MAKE) check-scan $(DL_CHECK_VARS) NETLIST=$(DL_ROOT)/place/placed.v \
	  SCAN_CHAIN_REPORT=$(DL_ROOT)/place/scan_chains.txt SCAN_CHECK_DIR=$(DL_ROOT)/checks/scan_placed \
	  SCAN_SETTINGS=$(DL_SETTINGS)

deep-lp-check-vt:
	$(MAKE) check-vt $(DL_CHECK_VARS) DEF=$(DL_ROOT)/final/final.def VT_CHECK_DIR=$(DL_VT_DIR)

deep-lp-check-models:
	$(MAKE) check-models $(DL_CHECK_VARS) CHECK_FINAL_DEF=$(DL_ROOT)/final/final.def \
	  CHECK_FINAL_SPEF=$(DL_ROOT)/final/final.spef MODEL_VIEW_DIR=$(DL_ROOT)/handoff \
	  MODEL_CHECK_DIR=$(DL_ROOT)/checks/models MODEL_SDC_func=$(DL_SDC) MODEL_SDC_shift=$(DL_SHIFT_SDC)

# Scan links timed in shift, and the self-test of the check on this layout.
.PHONY: deep-lp-check-shift-links deep-lp-check-shift-links-selftest
deep-lp-check-shift-links:
	$(MAKE) check-shift-links $(DL_CHECK_VARS) CHECK_FINAL_DEF=$(DL_ROOT)/final/final.def CHECK_FINAL_SPEF=$(DL_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(DL_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(DL_ROOT)/checks/shift_links \
	  SHIFT_LINK_SDC="$(DL_SHIFT_SDC) $(SHIFT_GATES_SDC)"

deep-lp-check-shift-links-selftest:
	$(MAKE) check-shift-links-selftest $(DL_CHECK_VARS) CHECK_FINAL_DEF=$(DL_ROOT)/final/final.def CHECK_FINAL_SPEF=$(DL_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(DL_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(DL_ROOT)/checks/shift_links \
	  SHIFT_LINK_SDC="$(DL_SHIFT_SDC) $(SHIFT_GATES_SDC)"

deep-lp-check-spares:
	$(PYTHON) tests/checks/spare_check.py --settings $(DL_SETTINGS) --def $(DL_ROOT)/final/final.def

deep-lp-check-spares-placed:
	$(PYTHON) tests/checks/spare_check.py --settings $(DL_SETTINGS) --def $(DL_ROOT)/place/placed.def

deep-lp-check-spares-selftest:
	$(PYTHON) tests/checks/spare_selftest.py --settings $(DL_SETTINGS) --def $(DL_ROOT)/place/placed.def \
	  --work $(DL_ROOT)/checks/spares_selftest

deep-lp-layout-check-selftest:
	$(MAKE) --no-print-directory layout-check-selftest $(DL_LAYOUT_VARS)

# FOUR-STATE RESET CHECK AND UNIT BENCH ON THE PATCHED COPY
deep-lp-xcheck: $(DL_SRC)/applied.txt
	XCHECK_DIR=$(DL_ROOT)/xcheck bash tests/xcheck.sh $(DL_SRC)/files.f $(DL_SRC)/bench.f

deep-lp-unit: $(DL_SRC)/applied.txt
	UNIT_DIR=$(DL_ROOT)/unit UNIT_LISTS="tests/unit/deep_lp/*.f" bash tests/unit/run.sh

# SRAM CLOCK TAPS OF 1.7
deep-lp-taps: deep-lp-synth
	$(MAKE) --no-print-directory lp-taps-run $(DL_LAYOUT_VARS) LP_TAPS_DIR=$(DL_ROOT)/taps

# CONGESTION MAP OF THE GLOBAL ROUTE
.PHONY: deep-lp-congestion-map
deep-lp-congestion-map: $(DL_ROOT)/global_route/global.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --guide $(DL_ROOT)/global_route/route.guide --def $(DL_ROOT)/global_route/global.def \
	  --out $(DL_ROOT)/pictures/congestion.png
