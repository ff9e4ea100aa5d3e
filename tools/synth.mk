# SYNTHESIS
SYNTH_DIR       := $(BUILD)/$(TOP)/synth
SYNTH_LIB_DIR   := $(SYNTH_DIR)/lib
SYNTH_SCRATCH   ?= /tmp/kalix-synth
SYNTH_THREADS   ?= 4
SYNTH_FILE_LIST ?= rtl/files.f
SYNTH_SDC       ?= constraints/$(TOP)_func.sdc
SYNTH_KIT_LIB   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_GROUPS    := AO INVBUF OA SEQ SIMPLE
SYNTH_FLAVOURS  := LVT SLVT
SYNTH_CELL_LIBS := $(foreach flavour,$(SYNTH_FLAVOURS),$(foreach group,$(SYNTH_GROUPS),$(SYNTH_LIB_DIR)/$(group)_$(flavour)_SS.lib))
SYNTH_MACRO_LIB := $(SYNTH_LIB_DIR)/fakeram7_64x256.lib
SYNTH_LIBS      := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIB)
SYNTH_SDC_FILES := $(wildcard constraints/$(TOP)_*.sdc)

.PHONY: synth synth-libs eqcheck-synth

synth: $(SYNTH_DIR)/synth.v

synth-libs: $(SYNTH_LIBS)

# The kit ships most views packed. They are unpacked at run time, since eqcheck reads plain Liberty.
$(SYNTH_LIB_DIR)/%_SS.lib:
	@mkdir -p $(@D)
	@group=$$(echo $* | cut -d_ -f1); flavour=$$(echo $* | cut -d_ -f2); \
	set -- $(SYNTH_KIT_LIB)/asap7sc7p5t_$${group}_$${flavour}_SS_nldm_*.lib*; \
	if [ $$# -ne 1 ] || [ ! -f "$$1" ]; then echo "no single $${group} $${flavour} SS library in $(SYNTH_KIT_LIB)"; exit 1; fi; \
	case $$1 in *.gz) zcat $$1 ;; *) cat $$1 ;; esac > $@.part && mv $@.part $@

$(SYNTH_MACRO_LIB): $(SYNTH_KIT_LIB)/fakeram7_64x256.lib
	@mkdir -p $(@D)
	@cp $< $@

$(SYNTH_DIR)/synth.v: $(RTL_FILES) $(SYNTH_FILE_LIST) $(SYNTH_SDC_FILES) tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(SYNTH_DIR) $(SYNTH_SCRATCH)
	@rm -rf $(SYNTH_DIR)/stages
	@echo "synthesis of $(TOP), $(SYNTH_DIR)/synth.log"
	@TMPDIR=$(SYNTH_SCRATCH) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FILE_LIST) $(SYNTH_SDC) $(SYNTH_THREADS) \
	  $(SYNTH_LIBS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/timing.txt || true
	@cat $(SYNTH_DIR)/area.txt $(SYNTH_DIR)/timing.txt

# EQUIVALENCE
# eqcheck proves EQ_NETLIST against the RTL. For a netlist with scan, give EQ_CONSTANTS=scan_en=0 and
# EQ_REMOVE_PORTS=scan_out, which leave the chains out of both designs.

EQ_DIR          ?= $(BUILD)/$(TOP)/eqcheck
EQ_NETLIST      ?= $(SYNTH_DIR)/synth.v
EQ_RTL_FILES    ?= $(RTL_FILES)
EQ_HINTS        ?= $(SYNTH_DIR)/stages
EQ_CONSTANTS    ?=
EQ_REMOVE_PORTS ?=
EQ_CLOCKS       ?= clk_core clk_fab
EQ_GOLDEN_X     ?= free
EQ_BUDGET_S     ?= 3600
EQ_THREADS      ?= 4
EQ_PYTHON       ?= python3

# eqcheck refuses paths through the build link and inputs in its own folder, so the job runs in the
# resolved folder with its inputs in in/.
eqcheck-synth: $(EQ_NETLIST) $(EQ_RTL_FILES) $(SYNTH_LIBS) tools/eqcheck/job.py
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "reference of the RTL, $(EQ_DIR)/in/reference.v"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(EQ_RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	@$(EQ_PYTHON) tools/eqcheck/job.py --folder $$(realpath $(EQ_DIR)) --top $(TOP) --netlist $(EQ_NETLIST) \
	  $(if $(EQ_HINTS),--hints $(EQ_HINTS)) $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	  $(addprefix --constant ,$(EQ_CONSTANTS)) $(addprefix --clock ,$(EQ_CLOCKS)) \
	  --golden-x $(EQ_GOLDEN_X) --budget $(EQ_BUDGET_S) --threads $(EQ_THREADS) $(addprefix --liberty ,$(SYNTH_LIBS))
	@echo "eqcheck of $(EQ_NETLIST), $(EQ_DIR)/eqcheck.log"
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	tail -n 5 eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved equivalent"; exit 1; fi

# EQUIVALENCE TARGETS BY STAGE
# The placed netlist has its chains stitched, so scan_en is held at 0 and scan_out leaves both designs.
.PHONY: equiv-synth equiv-placed equiv-final
equiv-synth: eqcheck-synth

equiv-placed: $(BUILD)/$(TOP)/place/placed.def
	$(MAKE) eqcheck-synth EQ_NETLIST=$(BUILD)/$(TOP)/place/placed.v EQ_CONSTANTS=scan_en=0 EQ_REMOVE_PORTS=scan_out EQ_HINTS=

# The final netlist is proved against the RTL too, since the clock-tree stage stitches the chains again
# and every later stage edits the netlist.
equiv-final: $(BUILD)/$(TOP)/final/final.def
	$(MAKE) eqcheck-synth EQ_NETLIST=$(BUILD)/$(TOP)/final/final.v EQ_CONSTANTS=scan_en=0 EQ_REMOVE_PORTS=scan_out \
	  EQ_HINTS= EQ_DIR=$(BUILD)/$(TOP)/eqcheck_final
