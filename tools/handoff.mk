# SETTINGS
# The views come from the final layout once it exists, and from the placed one until then.
HANDOFF_DIR        := $(BUILD)/$(TOP)/handoff
HANDOFF_WORK       := $(HANDOFF_DIR)/work
HANDOFF_FINAL_DEF  := $(BUILD)/$(TOP)/final/final.def
HANDOFF_DEF        ?= $(if $(wildcard $(HANDOFF_FINAL_DEF)),$(HANDOFF_FINAL_DEF),$(BUILD)/$(TOP)/place/placed.def)
HANDOFF_CLOCK_TREE ?= $(if $(filter $(BUILD)/$(TOP)/place/placed.def,$(HANDOFF_DEF)),0,1)
HANDOFF_SDC_DIR    := $(HANDOFF_WORK)/sdc
HANDOFF_GDS        ?= $(BUILD)/$(TOP)/final/final.gds
EXTRACTION_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_FUNC_SDC   ?= constraints/$(TOP)_func.sdc
HANDOFF_SHIFT_SDC  ?= constraints/$(TOP)_shift.sdc

HANDOFF_FAST_LIBS  := $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))) $(MACRO_LIB)

.PHONY: handoff

# VIEW CONSTRAINTS
# The timing views take a copy of the constraints of each mode without set_driving_cell. The model would
# otherwise count the clock port's driving cell into every arc, and the top would read hold at the block
# as better than it is. The copies keep their names, so that each mode's file finds the common one.
# A speed grade's functional constraints take the name of the release's, which its views carry.
$(HANDOFF_SDC_DIR)/.done: $(wildcard constraints/$(TOP)_*.sdc) $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC)
	@mkdir -p $(HANDOFF_SDC_DIR)
	@for file in constraints/$(TOP)_*.sdc; do \
	  grep -v '^[[:space:]]*set_driving_cell' $$file > $(HANDOFF_SDC_DIR)/$$(basename $$file); done
	@grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_FUNC_SDC) > $(HANDOFF_SDC_DIR)/$(TOP)_func.sdc
	@grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_SHIFT_SDC) > $(HANDOFF_SDC_DIR)/$(TOP)_shift.sdc
	@if grep -q set_driving_cell $(HANDOFF_SDC_DIR)/*.sdc; then echo "set_driving_cell left in the view constraints"; exit 1; fi
	@touch $@

# TIMING MODEL OF ONE MODE AND CORNER
# The shift mode reads the gates' file after its own, so that the registers behind the clock gates are
# clocked and the model has their scan links, as the sign-off times them.
HANDOFF_SDC_func  = $(HANDOFF_SDC_DIR)/$(TOP)_func.sdc
HANDOFF_SDC_shift = $(HANDOFF_SDC_DIR)/$(TOP)_shift.sdc $(HANDOFF_SDC_DIR)/$(notdir $(SHIFT_GATES_SDC))
# The functional constraints hold scan_in at 0 and give it no budget, so the functional model has no arc
# on it. The shift mode therefore gets models of its own. Their extracted wires equal the functional ones
# and stay in the work folder.
define handoff_model
	$(call timed,$(HANDOFF_WORK)/$(1)_$(2),INPUT_DEF=$(HANDOFF_DEF) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  LIB_FILES="$(3)" SDC_FILE="$(HANDOFF_SDC_$(1))" HANDOFF_SPEF=$(4) \
	  HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) EXTRACTION_RULES=$(EXTRACTION_RULES) RESULTS_DIR=$(HANDOFF_DIR) \
	  $(PNR) flow/handoff.tcl)
endef

# VIEW HEADERS
# The layout tool heads each file with its name, version and source sum. The committed views take the
# make rule's line in its place, so that they name no tool and change with the layout alone, not with an
# update of the tool.
HANDOFF_NOTE := Written by make handoff (tools/handoff.mk)

# VIEWS
handoff: $(LIBERTY_DIR)/.done $(HANDOFF_SDC_DIR)/.done
	@if [ ! -f "$(HANDOFF_DEF)" ]; then echo "handoff: no layout $(HANDOFF_DEF)"; exit 1; fi
	@if [ $(words $(HANDOFF_FAST_LIBS)) -ne $$(( $(words $(VT_FLAVORS)) * $(words $(LIB_GROUPS)) + 1 )) ]; then \
	  echo "handoff: not one FF library for each group and flavour"; exit 1; fi
	@echo "hand-off views from $(HANDOFF_DEF) (clock tree $(HANDOFF_CLOCK_TREE))"
	@rm -f $(HANDOFF_DIR)/$(TOP)*
	$(call handoff_model,func,SS,$(SLOW_LIB_FILES),$(HANDOFF_DIR)/$(TOP)_ss.spef)
	$(call handoff_model,func,FF,$(HANDOFF_FAST_LIBS),$(HANDOFF_DIR)/$(TOP)_ff.spef)
	$(call handoff_model,shift,SS,$(SLOW_LIB_FILES),$(HANDOFF_WORK)/shift_SS/parasitics.spef)
	$(call handoff_model,shift,FF,$(HANDOFF_FAST_LIBS),$(HANDOFF_WORK)/shift_FF/parasitics.spef)
	$(call timed,$(HANDOFF_WORK)/abstract,INPUT_DEF=$(HANDOFF_DEF) RESULTS_DIR=$(HANDOFF_DIR) \
	  $(PNR) flow/handoff_abstract.tcl)
	$(call timed,$(HANDOFF_WORK)/sdc_func,INPUT_DEF=$(HANDOFF_DEF) LIB_FILES="$(SLOW_LIB_FILES)" \
	  SDC_FILE=$(HANDOFF_FUNC_SDC) HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) \
	  HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(TOP)_func.sdc $(PNR) flow/handoff_sdc.tcl)
	$(call timed,$(HANDOFF_WORK)/sdc_shift,INPUT_DEF=$(HANDOFF_DEF) LIB_FILES="$(SLOW_LIB_FILES)" \
	  SDC_FILE="$(HANDOFF_SHIFT_SDC) $(SHIFT_GATES_SDC)" HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) \
	  HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(TOP)_shift.sdc $(PNR) flow/handoff_sdc.tcl)
	$(call timed,$(HANDOFF_WORK)/pins,$(PNR_PY) flow/handoff_pins.py $(HANDOFF_DEF) $(HANDOFF_DIR)/$(TOP)_pins.csv)
	@$(PYTHON) tests/checks/scan_shift.py table --netlist $(HANDOFF_DIR)/$(TOP).v \
	  $(if $(wildcard $(SCAN_CHAIN_REPORT)),--chains $(SCAN_CHAIN_REPORT)) --liberty $(SCAN_CELL_LIBS) \
	  --out $(HANDOFF_DIR)/$(TOP)_scan_chains.csv
	@for view in $(VIEWS); do \
	  case $$view in *.lib) note='/* $(HANDOFF_NOTE) */' ;; *) note='# $(HANDOFF_NOTE)' ;; esac; \
	  sed -i -e "1i $$note" -e '1{/generated-by: /d}' $(HANDOFF_DIR)/$$view; \
	  if ! head -n 1 $(HANDOFF_DIR)/$$view | grep -qF '$(HANDOFF_NOTE)'; then echo "handoff: no header in $$view"; exit 1; fi; \
	done
	@if [ "$(HANDOFF_DEF)" = "$(HANDOFF_FINAL_DEF)" ]; then \
	  if [ ! -f $(HANDOFF_GDS) ]; then echo "handoff: no GDS beside the final layout"; exit 1; fi; \
	  cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds; fi
	@cd $(HANDOFF_DIR) && sha256sum $(TOP)* > $(abspath $(HANDOFF_WORK))/sha256sums.txt
	@echo "$(HANDOFF_DEF)" > $(HANDOFF_WORK)/source.txt
	@ls -l $(HANDOFF_DIR)
