include eco/config.mk

# PATCHED SOURCES
# The RTL and the testbench of the release are copied and patched in the build folder. A patch that
# needs an offset or fuzz to apply fails, since it was written against other sources.
ECO_SRC      := $(ECO_ROOT)/src
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_FILES := $(wildcard tb/*.sv tb/cells/*.sv)

.PHONY: eco-src eco-synth eco-cones eco-layout eco-final-timing eco-gds eco-equiv-final eco-handoff eco-views \
  eco-final-checks eco-check-scan eco-check-vt eco-xcheck eco-check-models eco-layout-all eco-count

eco-src: $(ECO_SRC)/applied.txt
$(ECO_SRC)/applied.txt: $(ECO_PATCH) $(RTL_FILES) rtl/files.f $(ECO_TB_FILES) tb/bench.f
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@cd $(ECO_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) \
	  > patch.log 2>&1; status=$$?; cat patch.log; \
	if [ $$status -ne 0 ]; then echo "eco-src: FAIL, $(ECO_PATCH) does not apply"; exit 1; fi; \
	if grep -Eq 'offset|fuzz|FAILED|reversed' patch.log; then echo "eco-src: FAIL, $(ECO_PATCH) applies only loosely"; exit 1; fi
	@sed 's|^|$(ECO_SRC)/|' rtl/files.f > $(ECO_SRC)/files.f
	@sed 's|^|$(ECO_SRC)/|' tb/bench.f > $(ECO_SRC)/bench.f
	@cp $(ECO_SRC)/patch.log $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and libraries as the release. The netlist is the reference of the ECO's equivalence
# checks and the source of the copied cones.
ECO_SYNTH_DIR := $(ECO_ROOT)/synth

eco-synth: $(ECO_SYNTH_DIR)/synth.v
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SRC)/applied.txt $(SYNTH_SDC_FILES) tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(ECO_SYNTH_DIR) $(SYNTH_SCRATCH)
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@echo "synthesis of the patched RTL, $(ECO_SYNTH_DIR)/synth.log"
	@TMPDIR=$(SYNTH_SCRATCH) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_SRC)/files.f $(SYNTH_SDC) $(SYNTH_THREADS) \
	  $(SYNTH_LIBS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO_SYNTH_DIR)/area.txt

# CONES
eco-cones: $(ECO_ROOT)/cones/cones.tcl
$(ECO_ROOT)/cones/cones.tcl: $(ECO_SYNTH_DIR)/synth.v flow/eco_cones.py eco/config.mk
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --netlist $< --liberty $(SYNTH_LIBS) --registers $(ECO_REGISTERS) \
	  --new $(ECO_NEW_REGISTERS) --patched '$(ECO_COUNTERS)' --out $@ | tee $(@D)/cones.txt

# ECO ON THE RELEASE DATABASE
# The release's final database and its extracted wires are the start. The layout tool makes the edits,
# places and repairs the new cells with every start cell locked, and routes the changed nets again.
ECO_FINAL := $(ECO_ROOT)/final

eco-layout: $(ECO_FINAL)/final.def
$(ECO_FINAL)/final.def: $(FINAL_DIR)/final.def $(FINAL_DIR)/timing.txt $(ECO_ROOT)/cones/cones.tcl flow/eco.tcl \
  flow/scan_stitch.tcl flow/hold_table.tcl flow/scenes.tcl flow/common.tcl eco/config.mk $(SETTINGS_DIR)/route_repair.txt
	$(call timed,$(ECO_ROOT)/eco,INPUT_DB=$(FINAL_DIR)/final.odb START_SPEF=$(FINAL_DIR)/final.spef \
	  ECO_CONES=$(ECO_ROOT)/cones/cones.tcl FINAL_DIR=$(ECO_FINAL) $(PNR_ROUTE) flow/eco.tcl)

eco-final-timing: $(ECO_FINAL)/timing.txt
$(ECO_FINAL)/timing.txt: $(ECO_FINAL)/final.def flow/final_timing.tcl flow/scenes.tcl flow/common.tcl \
  $(SETTINGS_DIR)/final_timing.txt $(SDC_FILE) $(SHIFT_SDC_FILE) $(SHIFT_PORTS_SDC) $(SHIFT_GATES_SDC)
	$(call timed,$(ECO_ROOT)/final_timing,INPUT_DEF=$< FINAL_DIR=$(ECO_FINAL) $(PNR) flow/final_timing.tcl)

eco-gds: $(ECO_FINAL)/final.gds
$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.def flow/gds.py $(SETTINGS_DIR)/gds.txt
	$(call timed,$(ECO_ROOT)/gds,$(PYTHON) flow/gds.py --def $< --out $@ --tech $(KLAYOUT_TECH_FILE) \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) --allow-empty '$(GDS_ALLOW_EMPTY)' $(GDS_FILES))

eco-layout-all: eco-layout eco-final-timing eco-gds

# EQUIVALENCE OF THE ECO NETLIST WITH THE PATCHED RTL
eco-equiv-final: $(ECO_FINAL)/final.def $(ECO_SRC)/applied.txt
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(ECO_RTL)" EQ_NETLIST=$(ECO_FINAL)/final.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(ECO_ROOT)/eqcheck_final

# HAND-OFF VIEWS OF 1.1
eco-handoff: $(ECO_FINAL)/final.gds $(ECO_FINAL)/timing.txt
	$(MAKE) handoff HANDOFF_DIR=$(ECO_ROOT)/handoff HANDOFF_WORK=$(ECO_ROOT)/handoff/work \
	  HANDOFF_DEF=$(ECO_FINAL)/final.def HANDOFF_FINAL_DEF=$(ECO_FINAL)/final.def HANDOFF_GDS=$(ECO_FINAL)/final.gds \
	  SCAN_CHAIN_REPORT=$(ECO_ROOT)/eco/scan_chains.txt

# OWN SCRIPTS ON THE ECO LAYOUT
eco-final-checks: $(ECO_FINAL)/final.def
	$(PYTHON) tests/checks/slice_check.py --settings flow/config.mk --def $(ECO_FINAL)/final.def \
	  --table $(SLICE_DIR)/slice_sites.csv
	$(PYTHON) tests/checks/floorplan_check.py --settings flow/config.mk --def $(ECO_FINAL)/final.def \
	  --scan-area $(SCAN_DIR)/scan_area.txt

eco-check-scan: $(ECO_FINAL)/final.def
	$(MAKE) check-scan NETLIST=$(ECO_FINAL)/final.v SCAN_CHAIN_REPORT=$(ECO_ROOT)/eco/scan_chains.txt \
	  SCAN_CHECK_DIR=$(ECO_ROOT)/checks/scan

eco-check-vt: $(ECO_FINAL)/final.def
	$(MAKE) check-vt DEF=$(ECO_FINAL)/final.def VT_CHECK_DIR=$(ECO_ROOT)/checks/vt

eco-xcheck: $(ECO_SRC)/applied.txt
	XCHECK_DIR=$(ECO_ROOT)/xcheck bash tests/xcheck.sh $(ECO_SRC)/files.f $(ECO_SRC)/bench.f

eco-check-models: $(ECO_FINAL)/timing.txt
	$(MAKE) check-models CHECK_FINAL_DEF=$(ECO_FINAL)/final.def CHECK_FINAL_SPEF=$(ECO_FINAL)/final.spef \
	  MODEL_VIEW_DIR=$(ECO_ROOT)/handoff MODEL_CHECK_DIR=$(ECO_ROOT)/checks/models

# Scan links timed in shift, and the self-test of the check on this layout.
.PHONY: eco-check-shift-links eco-check-shift-links-selftest
eco-check-shift-links:
	$(MAKE) check-shift-links CHECK_FINAL_DEF=$(ECO_FINAL)/final.def CHECK_FINAL_SPEF=$(ECO_FINAL)/final.spef \
	  SHIFT_LINK_CHAINS=$(ECO_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(ECO_ROOT)/checks/shift_links

eco-check-shift-links-selftest:
	$(MAKE) check-shift-links-selftest CHECK_FINAL_DEF=$(ECO_FINAL)/final.def CHECK_FINAL_SPEF=$(ECO_FINAL)/final.spef \
	  SHIFT_LINK_CHAINS=$(ECO_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(ECO_ROOT)/checks/shift_links

# COUNT ON THE RELEASE DATABASE
# What the change touches, counted before the ECO script was written; the specification sets the ECO's
# targets from it.
eco-count: $(FINAL_DIR)/timing.txt flow/eco_count.tcl
	$(call timed,$(ECO_ROOT)/count,INPUT_DB=$(FINAL_DIR)/final.odb INPUT_SPEF=$(FINAL_DIR)/final.spef \
	  SCAN_CHAIN_TABLE=$(BUILD)/$(TOP)/handoff/$(TOP)_scan_chains.csv $(PNR) flow/eco_count.tcl)
