include compact/config.mk

# LAYOUT OF RELEASE 1.4
# The netlist is release 1.3's synthesis, made once by lp-synth: the RTL, the constraints and the synthesis
# settings are the same.
CP_LAYOUT_VARS := LAYOUT_ROOT=$(CP_ROOT) FLOW_SETTINGS=$(CP_SETTINGS) CHECK_SETTINGS=$(CP_SETTINGS) \
  SYNTH_NETLIST=$(LP_SYNTH_DIR)/synth.v SDC_FILE=$(CP_SDC) FINAL_PICTURE=$(CP_ROOT)/pictures/layout_final.png \
  PLACED_PICTURE=$(CP_ROOT)/pictures/layout_placed.png

.PHONY: compact-place compact-layout compact-%

compact-place: lp-synth
	$(MAKE) --no-print-directory place $(CP_LAYOUT_VARS)

compact-layout: lp-synth
	$(MAKE) --no-print-directory layout $(CP_LAYOUT_VARS)

# Any other layout rule, such as compact-cts or compact-global-route, in the folder of 1.4.
compact-%: lp-synth
	$(MAKE) --no-print-directory $* $(CP_LAYOUT_VARS)

# EQUIVALENCE WITH THE RTL OF 1.3
.PHONY: compact-equiv-placed compact-equiv-final

compact-equiv-placed: compact-place
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(LP_RTL)" EQ_NETLIST=$(CP_ROOT)/place/placed.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(CP_ROOT)/eqcheck_placed

compact-equiv-final: compact-route-repair
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(LP_RTL)" EQ_NETLIST=$(CP_ROOT)/final/final.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(CP_ROOT)/eqcheck_final

# HAND-OFF VIEWS OF 1.4
compact-handoff: compact-layout
	$(MAKE) handoff $(CP_LAYOUT_VARS) HANDOFF_DIR=$(CP_ROOT)/handoff HANDOFF_WORK=$(CP_ROOT)/handoff/work \
	  HANDOFF_DEF=$(CP_ROOT)/final/final.def HANDOFF_FINAL_DEF=$(CP_ROOT)/final/final.def \
	  HANDOFF_GDS=$(CP_ROOT)/final/final.gds SCAN_CHAIN_REPORT=$(CP_ROOT)/cts/scan_chains.txt

# OWN SCRIPTS ON THE LAYOUT OF 1.4
# The slice and floorplan checks of the placed and routed layout run through compact-layout. The four-state
# reset check is release 1.3's, on the same RTL.
.PHONY: compact-handoff compact-check-scan compact-check-scan-placed compact-check-vt compact-check-models \
  compact-check-spares compact-check-spares-placed compact-check-spares-selftest compact-layout-check-selftest

compact-check-scan:
	$(MAKE) check-scan NETLIST=$(CP_ROOT)/final/final.v SCAN_CHAIN_REPORT=$(CP_ROOT)/cts/scan_chains.txt \
	  SCAN_CHECK_DIR=$(CP_ROOT)/checks/scan

compact-check-scan-placed:
	$(MAKE) check-scan NETLIST=$(CP_ROOT)/place/placed.v SCAN_CHAIN_REPORT=$(CP_ROOT)/place/scan_chains.txt \
	  SCAN_CHECK_DIR=$(CP_ROOT)/checks/scan_placed

compact-check-vt:
	$(MAKE) check-vt DEF=$(CP_ROOT)/final/final.def VT_CHECK_DIR=$(CP_ROOT)/checks/vt

compact-check-models:
	$(MAKE) check-models CHECK_FINAL_DEF=$(CP_ROOT)/final/final.def CHECK_FINAL_SPEF=$(CP_ROOT)/final/final.spef \
	  MODEL_VIEW_DIR=$(CP_ROOT)/handoff MODEL_CHECK_DIR=$(CP_ROOT)/checks/models

# Scan links timed in shift, and the self-test of the check on this layout.
.PHONY: compact-check-shift-links compact-check-shift-links-selftest
compact-check-shift-links:
	$(MAKE) check-shift-links CHECK_FINAL_DEF=$(CP_ROOT)/final/final.def CHECK_FINAL_SPEF=$(CP_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(CP_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(CP_ROOT)/checks/shift_links

compact-check-shift-links-selftest:
	$(MAKE) check-shift-links-selftest CHECK_FINAL_DEF=$(CP_ROOT)/final/final.def CHECK_FINAL_SPEF=$(CP_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(CP_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(CP_ROOT)/checks/shift_links

compact-check-spares:
	$(PYTHON) tests/checks/spare_check.py --settings $(CP_SETTINGS) --def $(CP_ROOT)/final/final.def

compact-check-spares-placed:
	$(PYTHON) tests/checks/spare_check.py --settings $(CP_SETTINGS) --def $(CP_ROOT)/place/placed.def

compact-check-spares-selftest:
	$(PYTHON) tests/checks/spare_selftest.py --settings $(CP_SETTINGS) --def $(CP_ROOT)/place/placed.def \
	  --work $(CP_ROOT)/checks/spares_selftest

compact-layout-check-selftest:
	$(MAKE) --no-print-directory layout-check-selftest $(CP_LAYOUT_VARS)

# SRAM CLOCK TAPS OF 1.4
compact-taps: lp-synth
	$(MAKE) --no-print-directory lp-taps-run $(CP_LAYOUT_VARS) LP_TAPS_DIR=$(CP_ROOT)/taps

# INPUT PATHS BEHIND THE K AND X COLUMN
.PHONY: compact-input-paths compact-congestion-map
compact-input-paths:
	$(MAKE) --no-print-directory input-paths $(CP_LAYOUT_VARS)

input-paths: $(FINAL_DIR)/timing.txt flow/input_paths.tcl
	$(call timed,$(LAYOUT_ROOT)/input_paths,INPUT_DEF=$(FINAL_DIR)/final.def INPUT_SPEF=$(FINAL_DIR)/final.spef \
	  $(PNR) flow/input_paths.tcl)

# CONGESTION MAP OF THE GLOBAL ROUTE
compact-congestion-map: $(CP_ROOT)/global_route/global.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --guide $(CP_ROOT)/global_route/route.guide --def $(CP_ROOT)/global_route/global.def \
	  --out doc/images/congestion_compact.png
