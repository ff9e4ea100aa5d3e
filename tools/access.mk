include access/config.mk

# SOURCES OF RELEASE 1.5
# Release 1.3's patched copy with the access error patch on top, RTL and bench. Like the others it must
# apply without offset or fuzz.
AE_SRC := $(AE_ROOT)/src
AE_RTL := $(addprefix $(AE_SRC)/,$(RTL_FILES))

.PHONY: access-src access-unit access-xcheck

access-src: $(AE_SRC)/applied.txt
$(AE_SRC)/applied.txt: $(LP_SRC)/applied.txt $(AE_PATCH)
	@rm -rf $(AE_SRC)
	@mkdir -p $(AE_SRC)
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(AE_SRC)/
	@cd $(AE_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(AE_PATCH)) \
	  > patch.log 2>&1; status=$$?; cat patch.log; \
	if [ $$status -ne 0 ]; then echo "access-src: FAIL, $(AE_PATCH) does not apply"; exit 1; fi; \
	if grep -Eq 'offset|fuzz|FAILED|reversed' patch.log; then echo "access-src: FAIL, $(AE_PATCH) applies only loosely"; exit 1; fi
	@sed 's|^|$(AE_SRC)/|' rtl/files.f > $(AE_SRC)/files.f
	@sed 's|^|$(AE_SRC)/|' tb/bench.f > $(AE_SRC)/bench.f
	@cp $(AE_SRC)/patch.log $@

# FOUR-STATE RESET CHECK AND REGISTER BLOCK BENCH ON THE PATCHED COPY
access-xcheck: $(AE_SRC)/applied.txt
	XCHECK_DIR=$(AE_ROOT)/xcheck bash tests/xcheck.sh $(AE_SRC)/files.f $(AE_SRC)/bench.f

access-unit: $(AE_SRC)/applied.txt
	UNIT_DIR=$(AE_ROOT)/unit UNIT_LISTS="tests/unit/access/*.f" bash tests/unit/run.sh

# COUNT ON THE RELEASE 1.4 DATABASE
# The terms that the change reuses are found by their function in 1.4's final netlist, and the arcs of
# the change are timed with 1.4's wires and clock arrivals, one corner and mode a session, before any
# layout script runs. The targets of the ECO come from this count.
AE_COUNT_DIR := $(AE_ROOT)/count
AE_FLOP      := spare_01_14_dff

.PHONY: access-count access-count-run access-count-timing
access-count: lp-synth
	$(MAKE) --no-print-directory access-count-run $(CP_LAYOUT_VARS)

# The file rules below read 1.4's layout, so they exist only in a make that has 1.4's folder as its layout.
ifeq ($(FINAL_DIR),$(CP_ROOT)/final)
$(AE_COUNT_DIR)/plan.tcl: $(FINAL_DIR)/timing.txt flow/access_count.py
	@mkdir -p $(AE_COUNT_DIR)
	$(PYTHON) flow/access_count.py --netlist $(FINAL_DIR)/final.v --def $(FINAL_DIR)/final.def \
	  --liberty $(SLOW_LIB_FILES) --chains $(CTS_DIR)/scan_chains.txt --flop $(AE_FLOP) \
	  --plan $@.new > $(AE_COUNT_DIR)/count.txt; status=$$?; cat $(AE_COUNT_DIR)/count.txt; \
	  if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi
	@mv $@.new $@

endif

access-count-run: $(AE_COUNT_DIR)/plan.tcl flow/access_timing.tcl flow/access_edits.tcl
	@pids=""; for corner in SS FF; do for mode in func shift; do \
	  $(MAKE) --no-print-directory access-count-timing ACCESS_CORNER=$$corner ACCESS_MODE=$$mode & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@cat $(AE_COUNT_DIR)/timing_*.csv | sort -u -r > $(AE_COUNT_DIR)/timing.csv
	@cat $(AE_COUNT_DIR)/timing.csv

AE_LIBS_SS = $(SLOW_LIB_FILES)
AE_LIBS_FF = $(FAST_LIB_FILES)

access-count-timing:
	$(call timed,$(AE_COUNT_DIR)/$(ACCESS_CORNER)_$(ACCESS_MODE),INPUT_DB=$(FINAL_DIR)/final.odb \
	  INPUT_SPEF=$(FINAL_DIR)/final.spef ACCESS_PLAN=$(AE_COUNT_DIR)/plan.tcl ACCESS_APPLY=1 \
	  ACCESS_CORNER=$(ACCESS_CORNER) ACCESS_MODE=$(ACCESS_MODE) ACCESS_LIBS="$(AE_LIBS_$(ACCESS_CORNER))" \
	  ACCESS_OUT=$(AE_COUNT_DIR)/timing_$(ACCESS_CORNER)_$(ACCESS_MODE).csv $(PNR) flow/access_timing.tcl)

# SYNTHESIS OF THE PATCHED RTL
# The reference of the sign-off's equivalence check; the layout keeps 1.4's netlist and changes it by hand.
AE_SYNTH_DIR := $(AE_ROOT)/synth

.PHONY: access-synth
access-synth: $(AE_SYNTH_DIR)/synth.v
$(AE_SYNTH_DIR)/synth.v: $(AE_SRC)/applied.txt $(LP_SDC) constraints/$(TOP)_common.sdc tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(AE_SYNTH_DIR) $(SYNTH_SCRATCH)
	@rm -rf $(AE_SYNTH_DIR)/stages
	@echo "synthesis of release 1.5, $(AE_SYNTH_DIR)/synth.log"
	@TMPDIR=$(SYNTH_SCRATCH) gatesyn tools/synth.tcl $(AE_SYNTH_DIR) $(AE_SRC)/files.f $(LP_SDC) $(SYNTH_THREADS) \
	  $(SYNTH_LIBS) > $(AE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(AE_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(AE_SYNTH_DIR)/area.txt $(AE_SYNTH_DIR)/timing.txt

# ECO STAGE ON THE RELEASE 1.4 DATABASE
# The stage connects the spares by the plan and routes only the nets that it touched. Its results go to
# the folder of 1.5, and every later rule of 1.5 reads them there.
AE_SETTINGS := flow/config_compact_eco.mk
AE_FINAL    := $(AE_ROOT)/final
AE_ECO_DIR  := $(AE_ROOT)/eco

.PHONY: access-layout access-layout-run
access-layout: lp-synth
	$(MAKE) --no-print-directory access-layout-run $(CP_LAYOUT_VARS) FLOW_SETTINGS=$(AE_SETTINGS)

access-layout-run: $(AE_FINAL)/final.def
ifeq ($(FINAL_DIR),$(CP_ROOT)/final)
$(AE_FINAL)/final.def: $(FINAL_DIR)/timing.txt $(AE_COUNT_DIR)/plan.tcl flow/access_eco.tcl flow/access_edits.tcl \
  flow/scan_stitch.tcl flow/scenes.tcl flow/common.tcl $(AE_SETTINGS) $(SETTINGS_DIR)/route.txt
	$(call timed,$(AE_ECO_DIR),INPUT_DB=$(FINAL_DIR)/final.odb ACCESS_PLAN=$(AE_COUNT_DIR)/plan.tcl \
	  FINAL_DIR=$(AE_FINAL) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/access_eco.tcl)
endif

access-final-timing: lp-synth
	$(MAKE) --no-print-directory access-final-timing-run $(CP_LAYOUT_VARS) FLOW_SETTINGS=$(AE_SETTINGS)

access-gds: lp-synth
	$(MAKE) --no-print-directory access-gds-run $(CP_LAYOUT_VARS) FLOW_SETTINGS=$(AE_SETTINGS)

.PHONY: access-final-timing access-final-timing-run access-gds access-gds-run access-layout-all
access-final-timing-run: $(AE_FINAL)/timing.txt
ifeq ($(FINAL_DIR),$(CP_ROOT)/final)
$(AE_FINAL)/timing.txt: $(AE_FINAL)/final.def flow/final_timing.tcl flow/scenes.tcl flow/common.tcl \
  $(SETTINGS_DIR)/final_timing.txt $(SDC_FILE) $(SHIFT_SDC_FILE) $(SHIFT_PORTS_SDC) $(SHIFT_GATES_SDC)
	$(call timed,$(AE_ROOT)/final_timing,INPUT_DEF=$< FINAL_DIR=$(AE_FINAL) $(PNR) flow/final_timing.tcl)

access-gds-run: $(AE_FINAL)/final.gds
$(AE_FINAL)/final.gds: $(AE_FINAL)/final.def flow/gds.py $(SETTINGS_DIR)/gds.txt
	$(call timed,$(AE_ROOT)/gds,$(PYTHON) flow/gds.py --def $< --out $@ --tech $(KLAYOUT_TECH_FILE) \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) --allow-empty '$(GDS_ALLOW_EMPTY)' $(GDS_FILES))
endif

access-layout-all: access-layout access-final-timing access-gds

# ARCS OF THE CHANGE ON THE ROUTED LAYOUT
# The same report as the count's, on 1.5's extracted wires.
.PHONY: access-arcs access-arcs-run
access-arcs: lp-synth
	$(MAKE) --no-print-directory access-arcs-run $(CP_LAYOUT_VARS) FLOW_SETTINGS=$(AE_SETTINGS)

access-arcs-run: $(AE_FINAL)/timing.txt
	@pids=""; for corner in SS FF; do for mode in func shift; do \
	  $(MAKE) --no-print-directory access-arcs-timing ACCESS_CORNER=$$corner ACCESS_MODE=$$mode & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@cat $(AE_ROOT)/arcs/timing_*.csv | sort -u -r > $(AE_ROOT)/arcs/timing.csv
	@cat $(AE_ROOT)/arcs/timing.csv

access-arcs-timing:
	$(call timed,$(AE_ROOT)/arcs/$(ACCESS_CORNER)_$(ACCESS_MODE),INPUT_DB=$(AE_FINAL)/final.odb \
	  INPUT_SPEF=$(AE_FINAL)/final.spef ACCESS_PLAN=$(AE_COUNT_DIR)/plan.tcl ACCESS_APPLY=0 \
	  ACCESS_CORNER=$(ACCESS_CORNER) ACCESS_MODE=$(ACCESS_MODE) ACCESS_LIBS="$(AE_LIBS_$(ACCESS_CORNER))" \
	  ACCESS_OUT=$(AE_ROOT)/arcs/timing_$(ACCESS_CORNER)_$(ACCESS_MODE).csv $(PNR) flow/access_timing.tcl)

# EQUIVALENCE OF THE FINAL NETLIST WITH THE PATCHED RTL
# The flag's register access_error_q is spare_01_14_dff in the layout, holding its complement.
access-equiv-final: $(AE_FINAL)/final.def $(AE_SRC)/applied.txt
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(AE_RTL)" EQ_NETLIST=$(AE_FINAL)/final.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(AE_ROOT)/eqcheck_final

# HAND-OFF VIEWS OF 1.5
access-handoff: lp-synth
	$(MAKE) --no-print-directory access-handoff-run $(CP_LAYOUT_VARS) FLOW_SETTINGS=$(AE_SETTINGS)

.PHONY: access-handoff access-handoff-run access-equiv-final
access-handoff-run: $(AE_FINAL)/final.gds $(AE_FINAL)/timing.txt
	$(MAKE) handoff $(CP_LAYOUT_VARS) FLOW_SETTINGS=$(AE_SETTINGS) HANDOFF_DIR=$(AE_ROOT)/handoff \
	  HANDOFF_WORK=$(AE_ROOT)/handoff/work HANDOFF_DEF=$(AE_FINAL)/final.def HANDOFF_FINAL_DEF=$(AE_FINAL)/final.def \
	  HANDOFF_GDS=$(AE_FINAL)/final.gds SCAN_CHAIN_REPORT=$(AE_ECO_DIR)/scan_chains.txt

# OWN SCRIPTS ON THE LAYOUT OF 1.5
.PHONY: access-final-checks access-check-scan access-check-vt access-check-models access-check-spares \
  access-check-spares-selftest
access-final-checks: $(AE_FINAL)/final.def
	$(PYTHON) tests/checks/slice_check.py --settings $(AE_SETTINGS) --def $(AE_FINAL)/final.def \
	  --table $(CP_ROOT)/slices/slice_sites.csv
	$(PYTHON) tests/checks/floorplan_check.py --settings $(AE_SETTINGS) --def $(AE_FINAL)/final.def \
	  --scan-area $(CP_ROOT)/scan/scan_area.txt

access-check-scan:
	$(MAKE) check-scan NETLIST=$(AE_FINAL)/final.v SCAN_CHAIN_REPORT=$(AE_ECO_DIR)/scan_chains.txt \
	  SCAN_CHECK_DIR=$(AE_ROOT)/checks/scan SCAN_SETTINGS=$(AE_SETTINGS)

access-check-vt:
	$(MAKE) check-vt DEF=$(AE_FINAL)/final.def VT_CHECK_DIR=$(AE_ROOT)/checks/vt

access-check-models:
	$(MAKE) check-models CHECK_FINAL_DEF=$(AE_FINAL)/final.def CHECK_FINAL_SPEF=$(AE_FINAL)/final.spef \
	  MODEL_VIEW_DIR=$(AE_ROOT)/handoff MODEL_CHECK_DIR=$(AE_ROOT)/checks/models

# Scan links timed in shift, and the self-test of the check on this layout.
.PHONY: access-check-shift-links access-check-shift-links-selftest
access-check-shift-links:
	$(MAKE) check-shift-links CHECK_FINAL_DEF=$(AE_FINAL)/final.def CHECK_FINAL_SPEF=$(AE_FINAL)/final.spef \
	  SHIFT_LINK_CHAINS=$(AE_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(AE_ROOT)/checks/shift_links

access-check-shift-links-selftest:
	$(MAKE) check-shift-links-selftest CHECK_FINAL_DEF=$(AE_FINAL)/final.def CHECK_FINAL_SPEF=$(AE_FINAL)/final.spef \
	  SHIFT_LINK_CHAINS=$(AE_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(AE_ROOT)/checks/shift_links

access-check-spares:
	$(PYTHON) tests/checks/spare_check.py --settings $(AE_SETTINGS) --def $(AE_FINAL)/final.def

access-check-spares-selftest:
	$(PYTHON) tests/checks/spare_selftest.py --settings $(AE_SETTINGS) --def $(AE_FINAL)/final.def \
	  --work $(AE_ROOT)/checks/spares_selftest
