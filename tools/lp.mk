include lp/config.mk

# SOURCES OF RELEASE 1.3
# Release 1.1's patched copy with the SRAM clock gates applied on top. The second patch touches the RTL
# alone, and like the first it must apply without offset or fuzz.
LP_SRC := $(LP_ROOT)/src
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL_FILES))

.PHONY: lp-src lp-synth lp-place lp-layout lp-%

lp-src: $(LP_SRC)/applied.txt
$(LP_SRC)/applied.txt: $(ECO_SRC)/applied.txt $(LP_PATCH)
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_SRC)/
	@cd $(LP_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(LP_PATCH)) \
	  > patch.log 2>&1; status=$$?; cat patch.log; \
	if [ $$status -ne 0 ]; then echo "lp-src: FAIL, $(LP_PATCH) does not apply"; exit 1; fi; \
	if grep -Eq 'offset|fuzz|FAILED|reversed' patch.log; then echo "lp-src: FAIL, $(LP_PATCH) applies only loosely"; exit 1; fi; \
	if grep -q '^+++ pb/tb/' $(abspath $(LP_PATCH)); then echo "lp-src: FAIL, $(LP_PATCH) changes the bench"; exit 1; fi
	@sed 's|^|$(LP_SRC)/|' rtl/files.f > $(LP_SRC)/files.f
	@sed 's|^|$(LP_SRC)/|' tb/bench.f > $(LP_SRC)/bench.f
	@cp $(LP_SRC)/patch.log $@

# SYNTHESIS OF RELEASE 1.3
LP_SYNTH_DIR := $(LP_ROOT)/synth

lp-synth: $(LP_SYNTH_DIR)/synth.v
$(LP_SYNTH_DIR)/synth.v: $(LP_SRC)/applied.txt $(LP_SDC) constraints/$(TOP)_common.sdc tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(LP_SYNTH_DIR) $(SYNTH_SCRATCH)
	@rm -rf $(LP_SYNTH_DIR)/stages
	@echo "synthesis of release 1.3, $(LP_SYNTH_DIR)/synth.log"
	@TMPDIR=$(SYNTH_SCRATCH) gatesyn tools/synth.tcl $(LP_SYNTH_DIR) $(LP_SRC)/files.f $(LP_SDC) $(SYNTH_THREADS) \
	  $(SYNTH_LIBS) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(LP_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(LP_SYNTH_DIR)/area.txt $(LP_SYNTH_DIR)/timing.txt

# LAYOUT OF RELEASE 1.3
# The release's layout rules run in the folder of 1.3, with its netlist and settings.
LP_LAYOUT_VARS := LAYOUT_ROOT=$(LP_ROOT) FLOW_SETTINGS=$(LP_SETTINGS) SYNTH_NETLIST=$(LP_SYNTH_DIR)/synth.v \
  SDC_FILE=$(LP_SDC) FINAL_PICTURE=$(LP_ROOT)/pictures/layout_final.png \
  PLACED_PICTURE=$(LP_ROOT)/pictures/layout_placed.png

lp-place: lp-synth
	$(MAKE) --no-print-directory place $(LP_LAYOUT_VARS)

lp-layout: lp-synth
	$(MAKE) --no-print-directory layout $(LP_LAYOUT_VARS)

# Any other layout rule, such as lp-cts or lp-global-route, in the folder of 1.3.
lp-%: lp-synth
	$(MAKE) --no-print-directory $* $(LP_LAYOUT_VARS)

# EQUIVALENCE WITH THE RTL OF 1.3
# The placed and final netlists have their chains stitched, so scan_en is held at 0 and scan_out leaves
# both designs.
.PHONY: lp-equiv-synth lp-equiv-placed lp-equiv-final

lp-equiv-synth: $(LP_SYNTH_DIR)/synth.v
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(LP_RTL)" EQ_NETLIST=$< EQ_HINTS=$(LP_SYNTH_DIR)/stages \
	  EQ_DIR=$(LP_ROOT)/eqcheck_synth

lp-equiv-placed: lp-place
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(LP_RTL)" EQ_NETLIST=$(LP_ROOT)/place/placed.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(LP_ROOT)/eqcheck_placed

lp-equiv-final: lp-route-repair
	$(MAKE) eqcheck-synth EQ_RTL_FILES="$(LP_RTL)" EQ_NETLIST=$(LP_ROOT)/final/final.v EQ_CONSTANTS=scan_en=0 \
	  EQ_REMOVE_PORTS=scan_out EQ_HINTS= EQ_DIR=$(LP_ROOT)/eqcheck_final

# HAND-OFF VIEWS OF 1.3
lp-handoff: lp-layout
	$(MAKE) handoff $(LP_LAYOUT_VARS) HANDOFF_DIR=$(LP_ROOT)/handoff HANDOFF_WORK=$(LP_ROOT)/handoff/work \
	  HANDOFF_DEF=$(LP_ROOT)/final/final.def HANDOFF_FINAL_DEF=$(LP_ROOT)/final/final.def \
	  HANDOFF_GDS=$(LP_ROOT)/final/final.gds SCAN_CHAIN_REPORT=$(LP_ROOT)/cts/scan_chains.txt

# OWN SCRIPTS ON THE LAYOUT OF 1.3
# The slice and floorplan checks of the placed and routed layout run through lp-layout.
.PHONY: lp-check-scan lp-check-scan-placed lp-check-vt lp-xcheck lp-check-models lp-checks

lp-check-scan:
	$(MAKE) check-scan NETLIST=$(LP_ROOT)/final/final.v SCAN_CHAIN_REPORT=$(LP_ROOT)/cts/scan_chains.txt \
	  SCAN_CHECK_DIR=$(LP_ROOT)/checks/scan

lp-check-scan-placed:
	$(MAKE) check-scan NETLIST=$(LP_ROOT)/place/placed.v SCAN_CHAIN_REPORT=$(LP_ROOT)/place/scan_chains.txt \
	  SCAN_CHECK_DIR=$(LP_ROOT)/checks/scan_placed

lp-check-vt:
	$(MAKE) check-vt DEF=$(LP_ROOT)/final/final.def VT_CHECK_DIR=$(LP_ROOT)/checks/vt

lp-xcheck: $(LP_SRC)/applied.txt
	XCHECK_DIR=$(LP_ROOT)/xcheck bash tests/xcheck.sh $(LP_SRC)/files.f $(LP_SRC)/bench.f

lp-check-models:
	$(MAKE) check-models CHECK_FINAL_DEF=$(LP_ROOT)/final/final.def CHECK_FINAL_SPEF=$(LP_ROOT)/final/final.spef \
	  MODEL_VIEW_DIR=$(LP_ROOT)/handoff MODEL_CHECK_DIR=$(LP_ROOT)/checks/models

# Scan links timed in shift, and the self-test of the check on this layout.
.PHONY: lp-check-shift-links lp-check-shift-links-selftest
lp-check-shift-links:
	$(MAKE) check-shift-links CHECK_FINAL_DEF=$(LP_ROOT)/final/final.def CHECK_FINAL_SPEF=$(LP_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(LP_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(LP_ROOT)/checks/shift_links

lp-check-shift-links-selftest:
	$(MAKE) check-shift-links-selftest CHECK_FINAL_DEF=$(LP_ROOT)/final/final.def CHECK_FINAL_SPEF=$(LP_ROOT)/final/final.spef \
	  SHIFT_LINK_CHAINS=$(LP_ROOT)/handoff/$(TOP)_scan_chains.csv SHIFT_LINK_DIR=$(LP_ROOT)/checks/shift_links

lp-checks: lp-check-scan lp-check-vt lp-xcheck lp-check-models

# SRAM CLOCK TAPS
# Each macro's tap, the delay of its gate and buffer, the slew at its clock pin and the timing of its inputs,
# read path and gate enable on the routed layout, one corner a session. TT is read for the clock pin's slew
# limit.
LP_TAPS_DIR := $(LP_ROOT)/taps
LP_TT_LIB_DIR := $(LP_ROOT)/liberty_tt

$(LP_TT_LIB_DIR)/.done:
	@mkdir -p $(@D)
	@for vt in $(VT_FLAVORS); do for group in $(LIB_GROUPS); do \
	  set -- $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_TT_nldm_*.lib*; \
	  if [ $$# -ne 1 ] || [ ! -f "$$1" ]; then echo "no single $$group $$vt TT library"; exit 1; fi; \
	  case $$1 in *.gz) zcat $$1 ;; *) cat $$1 ;; esac > $(@D)/$${group}_$${vt}_TT.lib; \
	done; done
	@touch $@

LP_TAPS_LIBS_SS = $(SLOW_LIB_FILES)
LP_TAPS_LIBS_FF = $(FAST_LIB_FILES)
LP_TAPS_LIBS_TT = $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),$(LP_TT_LIB_DIR)/$(group)_$(vt)_TT.lib)) $(MACRO_LIB)

.PHONY: lp-taps lp-taps-run
lp-taps: lp-synth
	$(MAKE) --no-print-directory lp-taps-run $(LP_LAYOUT_VARS)

lp-taps-run: $(FINAL_DIR)/timing.txt $(LP_TT_LIB_DIR)/.done flow/sram_taps.tcl flow/sram_taps_table.py
	@for corner in SS FF TT; do \
	  $(MAKE) --no-print-directory lp-taps-corner TAPS_CORNER=$$corner || exit 1; \
	done
	$(PYTHON) flow/sram_taps_table.py --ss $(LP_TAPS_DIR)/SS/taps.txt --ff $(LP_TAPS_DIR)/FF/taps.txt \
	  --tt $(LP_TAPS_DIR)/TT/taps.txt --out $(LP_TAPS_DIR)/taps.rst
	@cat $(LP_TAPS_DIR)/taps.rst

.PHONY: lp-taps-corner
lp-taps-corner:
	$(call timed,$(LP_TAPS_DIR)/$(TAPS_CORNER),INPUT_DEF=$(FINAL_DIR)/final.def INPUT_SPEF=$(FINAL_DIR)/final.spef \
	  TAPS_CORNER=$(TAPS_CORNER) TAPS_LIBS="$(LP_TAPS_LIBS_$(TAPS_CORNER))" TAPS_OUT=$(LP_TAPS_DIR)/$(TAPS_CORNER)/taps.txt \
	  $(PNR) flow/sram_taps.tcl)
