include grade/config.mk

# SOURCES OF THE GRADE
# The grade is release 1.1's RTL and bench, so its sources are a copy of 1.1's patched copy. Its placed timing
# at 750 ps called for no RTL change.
GRADE_SRC := $(GRADE_ROOT)/src
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

.PHONY: grade-src grade-synth grade-layout grade-place grade-%

grade-src: $(GRADE_SRC)/applied.txt
$(GRADE_SRC)/applied.txt: $(ECO_SRC)/applied.txt
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_SRC)/
	@sed 's|^|$(GRADE_SRC)/|' rtl/files.f > $(GRADE_SRC)/files.f
	@sed 's|^|$(GRADE_SRC)/|' tb/bench.f > $(GRADE_SRC)/bench.f
	@echo "copy of $(ECO_SRC)" > $@

# SYNTHESIS OF THE GRADE
GRADE_SYNTH_DIR := $(GRADE_ROOT)/synth

grade-synth: $(GRADE_SYNTH_DIR)/synth.v
$(GRADE_SYNTH_DIR)/synth.v: $(GRADE_SRC)/applied.txt $(GRADE_SDC) constraints/$(TOP)_common.sdc tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(GRADE_SYNTH_DIR) $(SYNTH_SCRATCH)
	@rm -rf $(GRADE_SYNTH_DIR)/stages
	@echo "synthesis of the grade, $(GRADE_SYNTH_DIR)/synth.log"
	@TMPDIR=$(SYNTH_SCRATCH) gatesyn tools/synth.tcl $(GRADE_SYNTH_DIR) $(GRADE_SRC)/files.f $(GRADE_SDC) $(SYNTH_THREADS) \
	  $(SYNTH_LIBS) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(GRADE_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(GRADE_SYNTH_DIR)/area.txt $(GRADE_SYNTH_DIR)/timing.txt

# LAYOUT OF THE GRADE
# The release's layout rules run in the grade's own folder, with its netlist, constraints and settings.
GRADE_LAYOUT_VARS := LAYOUT_ROOT=$(GRADE_ROOT) FLOW_SETTINGS=$(GRADE_SETTINGS) SYNTH_NETLIST=$(GRADE_SYNTH_DIR)/synth.v \
  SDC_FILE=$(GRADE_SDC) FINAL_PICTURE=$(GRADE_ROOT)/pictures/layout_final.png \
  PLACED_PICTURE=$(GRADE_ROOT)/pictures/layout_placed.png

grade-place: grade-synth
	$(MAKE) --no-print-directory place $(GRADE_LAYOUT_VARS)

grade-layout: grade-synth
	$(MAKE) --no-print-directory layout $(GRADE_LAYOUT_VARS)

# Any other layout rule, such as grade-cts or grade-route-estimate, in the grade's folder.
grade-%: grade-synth
	$(MAKE) --no-print-directory $* $(GRADE_LAYOUT_VARS)

# EQUIVALENCE WITH THE GRADE'S RTL
# Each netlist of the grade is proved against the grade's sources. The placed and final netlists have their
# chains stitched, so scan_en is held at 0 and scan_out leaves both designs.
.PHONY: grade-equiv-synth grade-equiv-placed grade-equiv-final

grade-equiv-synth: $(GRADE_SYNTH_DIR)/synth.v
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(GRADE_RTL)" EQ_NETLIST=$< EQ_HINTS=$(GRADE_SYNTH_DIR)/stages \
	  EQ_DIR=$(GRADE_ROOT)/eqcheck_synth

grade-equiv-placed: grade-place
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(GRADE_RTL)" EQ_NETLIST=$(GRADE_ROOT)/place/placed.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(GRADE_ROOT)/eqcheck_placed

grade-equiv-final: grade-route-repair
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(GRADE_RTL)" EQ_NETLIST=$(GRADE_ROOT)/final/final.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(GRADE_ROOT)/eqcheck_final

# HAND-OFF VIEWS OF THE GRADE
grade-handoff: grade-layout
	$(MAKE) handoff $(GRADE_LAYOUT_VARS) HANDOFF_DIR=$(GRADE_ROOT)/handoff HANDOFF_WORK=$(GRADE_ROOT)/handoff/work \
	  HANDOFF_DEF=$(GRADE_ROOT)/final/final.def HANDOFF_FINAL_DEF=$(GRADE_ROOT)/final/final.def \
	  HANDOFF_GDS=$(GRADE_ROOT)/final/final.gds SCAN_CHAIN_REPORT=$(GRADE_ROOT)/cts/scan_chains.txt \
	  HANDOFF_FUNC_SDC=$(GRADE_SDC)

# OWN SCRIPTS ON THE GRADE'S LAYOUT
# The slice and floorplan checks of the placed and routed layout run through grade-layout.
.PHONY: grade-check-scan grade-check-vt grade-xcheck grade-check-models grade-checks

grade-check-scan:
	$(MAKE) check-scan NETLIST=$(GRADE_ROOT)/final/final.v SCAN_CHAIN_REPORT=$(GRADE_ROOT)/cts/scan_chains.txt \
	  SCAN_CHECK_DIR=$(GRADE_ROOT)/checks/scan

grade-check-vt:
	$(MAKE) check-vt DEF=$(GRADE_ROOT)/final/final.def VT_CHECK_DIR=$(GRADE_ROOT)/checks/vt

grade-xcheck: $(GRADE_SRC)/applied.txt
	XCHECK_DIR=$(GRADE_ROOT)/xcheck XCHECK_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) bash tests/xcheck.sh $(GRADE_SRC)/files.f $(GRADE_SRC)/bench.f

grade-check-models:
	$(MAKE) check-models CHECK_FINAL_DEF=$(GRADE_ROOT)/final/final.def CHECK_FINAL_SPEF=$(GRADE_ROOT)/final/final.spef \
	  MODEL_VIEW_DIR=$(GRADE_ROOT)/handoff MODEL_CHECK_DIR=$(GRADE_ROOT)/checks/models MODEL_SDC_func=$(GRADE_SDC)

# Scan links timed in shift, and the self-test of the check on this layout.
.PHONY: grade-check-shift-links grade-check-shift-links-selftest
grade-check-shift-links:
	$(MAKE) check-shift-links CHECK_FINAL_DEF=$(GRADE_ROOT)/final/final.def CHECK_FINAL_SPEF=$(GRADE_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(GRADE_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(GRADE_ROOT)/checks/shift_links

grade-check-shift-links-selftest:
	$(MAKE) check-shift-links-selftest CHECK_FINAL_DEF=$(GRADE_ROOT)/final/final.def CHECK_FINAL_SPEF=$(GRADE_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(GRADE_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(GRADE_ROOT)/checks/shift_links

grade-checks: grade-check-scan grade-check-vt grade-xcheck grade-check-models

# RECORD OF THE PLACED LAYOUT
# Every setup endpoint under 0 ps by class and unit, the cells on paths within 50 ps of the clock, and the
# worst slack of each path class of the budget.
GRADE_RECORD_NEAR_PS ?= 50

.PHONY: grade-record grade-check-scan-placed
grade-record: grade-place flow/timing_record.tcl flow/class_slack.tcl
	$(call timed,$(GRADE_ROOT)/record_place,INPUT_DEF=$(GRADE_ROOT)/place/placed.def SDC_FILE=$(GRADE_SDC) \
	  NEAR_PS=$(GRADE_RECORD_NEAR_PS) RECORD_CLOCK_TREE=0 RECORD_LABEL=placed $(PNR) flow/timing_record.tcl)
	$(call timed,$(GRADE_ROOT)/classes_place,INPUT_DEF=$(GRADE_ROOT)/place/placed.def SDC_FILE=$(GRADE_SDC) \
	  RECORD_CLOCK_TREE=0 RECORD_LABEL=placed $(PNR) flow/class_slack.tcl)
	@cat $(GRADE_ROOT)/record_place/record.txt $(GRADE_ROOT)/classes_place/classes.txt

# The same classes on the routed layout, with its extracted wires and the clock tree.
.PHONY: grade-classes
grade-classes: grade-final-timing flow/class_slack.tcl
	$(call timed,$(GRADE_ROOT)/classes_final,INPUT_DEF=$(GRADE_ROOT)/final/final.def \
	  INPUT_SPEF=$(GRADE_ROOT)/final/final.spef SDC_FILE=$(GRADE_SDC) RECORD_CLOCK_TREE=1 \
	  RECORD_LABEL=routed $(PNR) flow/class_slack.tcl)
	@cat $(GRADE_ROOT)/classes_final/classes.txt

grade-check-scan-placed:
	$(MAKE) check-scan NETLIST=$(GRADE_ROOT)/place/placed.v SCAN_CHAIN_REPORT=$(GRADE_ROOT)/place/scan_chains.txt \
	  SCAN_CHECK_DIR=$(GRADE_ROOT)/checks/scan_placed
