FLOW_SETTINGS ?= flow/config.mk
include $(FLOW_SETTINGS)

# SETTINGS
LAYOUT_ROOT   ?= $(BUILD)/$(TOP)
SYNTH_NETLIST ?= $(LAYOUT_ROOT)/synth/synth.v
SDC_FILE      ?= constraints/$(TOP)_func.sdc
SHIFT_SDC_FILE ?= constraints/$(TOP)_shift.sdc
# Each shift mode's file sources the port budgets. The sign-off, the views and the reports of the finished
# layout read the gates' file after the mode's, which moves scan_en's constant off the clock gates.
SHIFT_PORTS_SDC := constraints/$(TOP)_shift_ports.sdc
SHIFT_GATES_SDC := constraints/$(TOP)_shift_gates.sdc
LIBERTY_DIR   := $(LAYOUT_ROOT)/liberty
PYTHON        ?= python3

SCAN_DIR  := $(LAYOUT_ROOT)/scan
FP_DIR    := $(LAYOUT_ROOT)/floorplan
SLICE_DIR := $(LAYOUT_ROOT)/slices
SPARE_DIR := $(LAYOUT_ROOT)/spares
PDN_DIR   := $(LAYOUT_ROOT)/pdn
PLACE_DIR := $(LAYOUT_ROOT)/place
ROUTE_DIR := $(LAYOUT_ROOT)/route_estimate
CTS_DIR   := $(LAYOUT_ROOT)/cts
GRT_DIR   := $(LAYOUT_ROOT)/global_route
DRT_DIR   := $(LAYOUT_ROOT)/route
REPAIR_DIR := $(LAYOUT_ROOT)/route_repair
EXTRACT_DIR := $(LAYOUT_ROOT)/route_extract
FINAL_DIR := $(LAYOUT_ROOT)/final
TIMING_DIR := $(LAYOUT_ROOT)/final_timing
GDS_DIR   := $(LAYOUT_ROOT)/gds
CHECK_DIR := $(LAYOUT_ROOT)/checks
EQ_LAYOUT_DIR := $(LAYOUT_ROOT)/eqcheck_layout

# TOOLS
# laypnr runs the Tcl stages. The Python stages need OpenDB's Python interface, which laypnr lacks, so
# openroad runs those, and the layout passes between the two as DEF. Both run on NUM_CORES threads, which
# the settings pin so that a run repeats exactly.
PNR    := laypnr -threads $(NUM_CORES) -no_splash -exit
PNR_PY := openroad -threads $(NUM_CORES) -python -exit

# Detailed routing may take more threads where the machine has room; the count stays fixed for a run.
ROUTE_THREADS ?= $(NUM_CORES)
PNR_ROUTE := laypnr -threads $(ROUTE_THREADS) -no_splash -exit

SLOW_LIB_FILES := $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),$(LIBERTY_DIR)/$(group)_$(vt)_SS.lib)) $(MACRO_LIB)
FAST_LIB_FILES := $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),\
  $(LIBERTY_DIR)/$(group)_$(vt)_$(FAST_LIB_CORNER).lib)) $(MACRO_LIB)

export DESIGN_NAME = $(TOP)
export LIB_FILES   = $(SLOW_LIB_FILES)
export FAST_LIB_FILES
export SDC_FILE
export SHIFT_SDC_FILE
export SHIFT_GATES_SDC
export SYNTH_NETLIST

# SETTINGS BY STAGE
# Each stage depends on a file of the settings that it reads, rewritten only when one of their values
# changes, so that a new value restarts the flow at the first stage that reads it.
SETTINGS_DIR := $(LAYOUT_ROOT)/settings
STAGE_SETTINGS_scan      := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES DESIGN_NAME SYNTH_NETLIST TIELO_CELL_AND_PORT NUM_CORES
STAGE_SETTINGS_floorplan := TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR PLACE_SITE DIE_AREA CORE_AREA \
  MACRO_HALO MACRO_WEST_OFFSET MACRO_EAST_OFFSET MACRO_PIN_CHANNEL TAPCELL_DISTANCE TAP_CELL_NAME \
  SLICE_COUNT IO_PLACER_H IO_PLACER_V NUM_CORES $(if $(MACRO_COLUMNS),MACRO_COLUMNS MACRO_INNER_GAP)
STAGE_SETTINGS_slices    := SLICE_COUNT MACRO_HALO MACRO_PIN_CHANNEL $(if $(MACRO_COLUMNS),MACRO_COLUMNS)
STAGE_SETTINGS_spares    := SPARE_PITCH_X SPARE_PITCH_Y SPARE_ROW_Y SPARE_CELLS SPARE_REACH $(if $(SPARE_COLUMNS_X),SPARE_COLUMNS_X)
STAGE_SETTINGS_pdn       := PDN_RAIL_WIDTH PDN_HORIZONTAL_WIDTH PDN_HORIZONTAL_PITCH PDN_VERTICAL_WIDTH PDN_VERTICAL_PITCH \
  PDN_VERTICAL_OFFSET PDN_CUT_PITCH SUPPLY_LAYERS PDN_PIN_LAYER MACRO_HALO NUM_CORES
STAGE_SETTINGS_place     := LIB_FILES SET_RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS PLACE_DENSITY \
  SCAN_CORE_CHAINS SYNC_FIRST_STAGE SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT NUM_CORES \
  $(if $(SPARE_FAB_FLOPS),SPARE_FAB_FLOPS)
STAGE_SETTINGS_cts       := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FAST_LIB_FILES SET_RC_TCL MACRO_HALO \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS CTS_ROOT_BUF CTS_BUF_LIST CTS_WIRE_LAYER \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_MAX_SLEW SRAM_CLOCK_CANDIDATES SRAM_SETUP_RESERVE \
  SRAM_HOLD_TARGET SETUP_SLACK_MARGIN HOLD_MARGIN_CTS HOLD_BUFFER_PERCENT HOLD_BUFFER_CELLS SCAN_CORE_CHAINS \
  SYNC_FIRST_STAGE NUM_CORES $(if $(POWER_RECOVERY_MARGIN),POWER_RECOVERY_MARGIN POWER_RECOVERY_PERCENT) \
  $(if $(SRAM_HOLD_READ),SRAM_HOLD_READ) $(if $(SRAM_SETUP_FLOOR),SRAM_SETUP_FLOOR)
STAGE_SETTINGS_global_route := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FAST_LIB_FILES SET_RC_TCL MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS ROUTING_LAYER_ADJUSTMENT GLOBAL_ROUTE_ARGS \
  SETUP_SLACK_MARGIN HOLD_MARGIN_GLOBAL_ROUTE HOLD_BUFFER_PERCENT HOLD_BUFFER_CELLS NUM_CORES \
  $(if $(HOLD_MARGIN_GROUPS),HOLD_MARGIN_GROUPS)
STAGE_SETTINGS_route     := LIB_FILES FAST_LIB_FILES SET_RC_TCL DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_ARGS \
  ROUTE_THREADS
STAGE_SETTINGS_route_repair := LIB_FILES FAST_LIB_FILES SET_RC_TCL DONT_USE_CELLS HOLD_MARGIN_ROUTE \
  HOLD_BUFFER_PERCENT HOLD_BUFFER_CELLS DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_ARGS FILL_CELLS ROUTE_THREADS \
  $(if $(ROUTE_REPAIR_DESIGN),ROUTE_REPAIR_DESIGN)
STAGE_SETTINGS_final_timing := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FAST_LIB_FILES SET_RC_TCL RCX_RULES HOLD_FINAL_MARGIN \
  NUM_CORES $(if $(FINAL_ELECTRICAL_CHECK),FINAL_ELECTRICAL_CHECK)
STAGE_SETTINGS_gds       := TECH_LEF SC_LEF ADDITIONAL_LEFS KLAYOUT_TECH_FILE GDS_FILES GDS_ALLOW_EMPTY

.PHONY: settings-refresh
settings-refresh:

$(SETTINGS_DIR)/%.txt: settings-refresh
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(STAGE_SETTINGS_$*),'$(name) = $($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage keeps its log and its run time in seconds in its own folder.
define timed
	@mkdir -p $(1)
	@start=$$(date +%s); \
	RESULTS_DIR=$(1) $(2) > $(1)/log.txt 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(1)/runtime_s.txt; \
	tail -n 5 $(1)/log.txt; \
	if [ $$status -ne 0 ]; then echo "stage failed, see $(1)/log.txt"; exit $$status; fi
endef

.PHONY: layout scan floorplan slices spares pdn place cts global-route route route-repair final-timing gds layout-picture route-estimate layout-checks final-checks layout-check-selftest layout-summary eqcheck-layout

layout: place layout-picture layout-checks gds final-timing final-checks layout-summary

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

$(LIBERTY_DIR)/.fast_done:
	@mkdir -p $(LIBERTY_DIR)
	@for vt in $(VT_FLAVORS); do for group in $(LIB_GROUPS); do \
	  set -- $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_$(FAST_LIB_CORNER)_nldm_*.lib*; \
	  if [ $$# -ne 1 ] || [ ! -f "$$1" ]; then echo "no single $$group $$vt $(FAST_LIB_CORNER) library"; exit 1; fi; \
	  case $$1 in *.gz) zcat $$1 ;; *) cat $$1 ;; esac > $(LIBERTY_DIR)/$${group}_$${vt}_$(FAST_LIB_CORNER).lib; \
	done; done
	@touch $@

# SCAN SWAP
scan: $(SCAN_DIR)/scan.v
$(SCAN_DIR)/scan.v: $(SYNTH_NETLIST) flow/scan_swap.tcl flow/common.tcl $(SETTINGS_DIR)/scan.txt $(LIBERTY_DIR)/.done
	$(call timed,$(SCAN_DIR),$(PNR) flow/scan_swap.tcl)

# FLOORPLAN
floorplan: $(FP_DIR)/floorplan.def
$(FP_DIR)/floorplan.def: $(SCAN_DIR)/scan.v flow/floorplan.py flow/layout_lib.py $(SETTINGS_DIR)/floorplan.txt
	$(call timed,$(FP_DIR),$(PNR_PY) flow/floorplan.py $(SCAN_DIR)/scan.v $(SCAN_DIR)/scan_area.txt $@)

# SLICE REGISTERS
slices: $(SLICE_DIR)/slices.def
$(SLICE_DIR)/slices.def: $(FP_DIR)/floorplan.def flow/slice_place.py flow/layout_lib.py $(SETTINGS_DIR)/slices.txt
	$(call timed,$(SLICE_DIR),$(PNR_PY) flow/slice_place.py $< $@)

# SPARE CELLS
# Only a layout whose settings name spare cells has this stage; the power grid then starts from it.
spares: $(SPARE_DIR)/spares.def
$(SPARE_DIR)/spares.def: $(SLICE_DIR)/slices.def flow/spare_cells.py flow/layout_lib.py $(SETTINGS_DIR)/spares.txt
	$(call timed,$(SPARE_DIR),$(PNR_PY) flow/spare_cells.py $< $@)

PDN_INPUT_DEF := $(if $(SPARE_CELLS),$(SPARE_DIR)/spares.def,$(SLICE_DIR)/slices.def)

# POWER GRID
pdn: $(PDN_DIR)/pdn.def
$(PDN_DIR)/pdn.def: $(PDN_INPUT_DEF) flow/pdn.tcl flow/common.tcl $(SETTINGS_DIR)/pdn.txt
	$(call timed,$(PDN_DIR),INPUT_DEF=$< $(PNR) flow/pdn.tcl)

# PLACEMENT AND SCAN STITCHING
place: $(PLACE_DIR)/placed.def
$(PLACE_DIR)/placed.def: $(PDN_DIR)/pdn.def flow/place.tcl flow/scan_stitch.tcl flow/common.tcl $(SDC_FILE) $(LIBERTY_DIR)/.done \
  $(SETTINGS_DIR)/place.txt
	$(call timed,$(PLACE_DIR),INPUT_DEF=$< $(PNR) flow/place.tcl)

# CLOCK TREE AND REPAIR AFTER IT
cts: $(CTS_DIR)/cts.def
$(CTS_DIR)/cts.def: $(PLACE_DIR)/placed.def flow/cts.tcl flow/scenes.tcl flow/common.tcl flow/scan_stitch.tcl \
  flow/hold_table.tcl $(SETTINGS_DIR)/cts.txt \
  $(SDC_FILE) $(SHIFT_SDC_FILE) $(SHIFT_PORTS_SDC) $(LIBERTY_DIR)/.done $(LIBERTY_DIR)/.fast_done
	$(call timed,$(CTS_DIR),INPUT_DEF=$< SLICE_TABLE=$(SLICE_DIR)/slice_sites.csv $(PNR) flow/cts.tcl)

# GLOBAL ROUTE, REPAIR ON IT AND ANTENNAS
global-route: $(GRT_DIR)/global.odb
$(GRT_DIR)/global.odb: $(CTS_DIR)/cts.def flow/global_route.tcl flow/scenes.tcl flow/common.tcl flow/hold_table.tcl \
  $(SETTINGS_DIR)/global_route.txt $(SDC_FILE) $(SHIFT_SDC_FILE) $(SHIFT_PORTS_SDC)
	$(call timed,$(GRT_DIR),INPUT_DEF=$< $(PNR) flow/global_route.tcl)

# DETAILED ROUTE
# The router's own database carries the global routes from the stage before, so it passes as .odb.
route: $(DRT_DIR)/routed.odb
$(DRT_DIR)/routed.odb: $(GRT_DIR)/global.odb flow/route.tcl flow/scenes.tcl flow/common.tcl $(SETTINGS_DIR)/route.txt
	$(call timed,$(DRT_DIR),INPUT_DB=$< ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/route.tcl)

# HOLD REPAIR AFTER ROUTING, AND FILL
# The repair times the wires as extracted from the routed DEF, which is how the sign-off reads them.
$(EXTRACT_DIR)/routed.spef: $(DRT_DIR)/routed.odb flow/extract.tcl flow/scenes.tcl flow/common.tcl \
  $(SETTINGS_DIR)/final_timing.txt
	$(call timed,$(EXTRACT_DIR),INPUT_DEF=$(DRT_DIR)/routed.def SPEF_OUT=$@ $(PNR) flow/extract.tcl)

route-repair: $(FINAL_DIR)/final.def
$(FINAL_DIR)/final.def: $(DRT_DIR)/routed.odb $(EXTRACT_DIR)/routed.spef flow/route_repair.tcl flow/hold_table.tcl \
  flow/scenes.tcl flow/common.tcl $(SETTINGS_DIR)/route_repair.txt $(SDC_FILE) $(SHIFT_SDC_FILE) $(SHIFT_PORTS_SDC)
	$(call timed,$(REPAIR_DIR),INPUT_DB=$< ROUTED_SPEF=$(EXTRACT_DIR)/routed.spef FINAL_DIR=$(FINAL_DIR) \
	  ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/route_repair.tcl)

# TIMING OF THE FINAL LAYOUT
# The wires are extracted, and both modes are timed at the slow and fast corners as the sign-off reads
# the constraints.
final-timing: $(FINAL_DIR)/timing.txt
$(FINAL_DIR)/timing.txt: $(FINAL_DIR)/final.def flow/final_timing.tcl flow/scenes.tcl flow/common.tcl \
  $(SETTINGS_DIR)/final_timing.txt $(SDC_FILE) $(SHIFT_SDC_FILE) $(SHIFT_PORTS_SDC) $(SHIFT_GATES_SDC)
	$(call timed,$(TIMING_DIR),INPUT_DEF=$< FINAL_DIR=$(FINAL_DIR) $(PNR) flow/final_timing.tcl)

# GDS AND THE PICTURE OF THE ROUTED LAYOUT
FINAL_PICTURE  ?= doc/images/layout_final.png
PLACED_PICTURE ?= doc/images/layout_placed.png

gds: $(FINAL_DIR)/final.gds $(FINAL_PICTURE)
$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.def flow/gds.py $(SETTINGS_DIR)/gds.txt
	$(call timed,$(GDS_DIR),$(PYTHON) flow/gds.py --def $< --out $@ --tech $(KLAYOUT_TECH_FILE) \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) --allow-empty '$(GDS_ALLOW_EMPTY)' $(GDS_FILES))

$(FINAL_PICTURE): $(FINAL_DIR)/final.gds flow/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON) flow/layout_picture.py --gds $< --out $@

layout-picture: $(PLACED_PICTURE)
$(PLACED_PICTURE): $(PLACE_DIR)/placed.def flow/picture.py
	@mkdir -p $(@D)
	$(PYTHON) flow/picture.py $< $@ $(SC_LEF) $(ADDITIONAL_LEFS)

# GLOBAL ROUTE AND DROP ESTIMATE
route-estimate: $(ROUTE_DIR)/timing_global_route.txt
$(ROUTE_DIR)/timing_global_route.txt: $(PLACE_DIR)/placed.def flow/route_estimate.tcl flow/common.tcl
	$(call timed,$(ROUTE_DIR),INPUT_DEF=$< $(PNR) flow/route_estimate.tcl)

# CHECKS
CHECK_SETTINGS ?= flow/config.mk

layout-checks: $(PLACE_DIR)/placed.def
	$(PYTHON) tests/checks/slice_check.py --settings $(CHECK_SETTINGS) --def $(PLACE_DIR)/placed.def \
	  --table $(SLICE_DIR)/slice_sites.csv
	$(PYTHON) tests/checks/floorplan_check.py --settings $(CHECK_SETTINGS) --def $(PLACE_DIR)/placed.def \
	  --scan-area $(SCAN_DIR)/scan_area.txt

# The same checks on the routed and filled layout, taps kept within reach of every cell.
final-checks: $(FINAL_DIR)/final.def
	$(PYTHON) tests/checks/slice_check.py --settings $(CHECK_SETTINGS) --def $(FINAL_DIR)/final.def \
	  --table $(SLICE_DIR)/slice_sites.csv
	$(PYTHON) tests/checks/floorplan_check.py --settings $(CHECK_SETTINGS) --def $(FINAL_DIR)/final.def \
	  --scan-area $(SCAN_DIR)/scan_area.txt

layout-check-selftest: $(PLACE_DIR)/placed.def
	$(PYTHON) tests/checks/selftest.py --settings $(CHECK_SETTINGS) --def $(PLACE_DIR)/placed.def \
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

# CLOCK GATES OF THE SETTINGS
# The enable checks, arrivals and places of the gates that GATE_LIST names, on the routed layout.
GATE_CHECK_DIR := $(LAYOUT_ROOT)/gate_checks

.PHONY: gate-checks
gate-checks: $(FINAL_DIR)/timing.txt flow/gate_checks.tcl
	$(call timed,$(GATE_CHECK_DIR),INPUT_DEF=$(FINAL_DIR)/final.def INPUT_SPEF=$(FINAL_DIR)/final.spef \
	  GATE_LIST="$(GATE_LIST)" $(PNR) flow/gate_checks.tcl)
	@cat $(GATE_CHECK_DIR)/gates.csv

# HOLD BUFFERS BY GROUP AND BY CLOCK GATE
.PHONY: hold-count
hold-count: $(FINAL_DIR)/final.def analysis/hold/hold_count.py
	$(PYTHON) analysis/hold/hold_count.py --buffers $(REPAIR_DIR)/hold_buffers.csv --netlist $(FINAL_DIR)/final.v \
	  --endpoints $(CTS_DIR)/hold_endpoints.csv $(GRT_DIR)/hold_endpoints.csv $(REPAIR_DIR)/hold_endpoints.csv \
	  --gates $(GATE_LIST) --label "$(notdir $(LAYOUT_ROOT))" > $(LAYOUT_ROOT)/hold_count.txt || \
	  { cat $(LAYOUT_ROOT)/hold_count.txt; exit 1; }
	@cat $(LAYOUT_ROOT)/hold_count.txt

# HOLD SLACK LOST FROM THE GLOBAL ROUTES TO THE ROUTED LAYOUT
# Every hold endpoint under 80 ps on the repaired global routes and on the routed layout before its repair,
# each timed as its stage timed it, and the loss by endpoint group.
HOLD_LOSS_DIR := $(LAYOUT_ROOT)/hold_loss

.PHONY: hold-loss
hold-loss: $(GRT_DIR)/global.odb $(DRT_DIR)/routed.odb $(EXTRACT_DIR)/routed.spef flow/hold_slack.tcl analysis/hold/hold_loss.py
	$(call timed,$(HOLD_LOSS_DIR)/global_route,INPUT_DB=$(GRT_DIR)/global.odb HOLD_ESTIMATE=global_routing \
	  HOLD_LABEL=global_route $(PNR) flow/hold_slack.tcl)
	$(call timed,$(HOLD_LOSS_DIR)/routed,INPUT_DB=$(DRT_DIR)/routed.odb INPUT_SPEF=$(EXTRACT_DIR)/routed.spef \
	  HOLD_LABEL=routed $(PNR) flow/hold_slack.tcl)
	$(PYTHON) analysis/hold/hold_loss.py --global $(HOLD_LOSS_DIR)/global_route/hold_slack_global_route.csv \
	  --routed $(HOLD_LOSS_DIR)/routed/hold_slack_routed.csv --global-label "global routes after their repair" \
	  --routed-label "routed before its repair" --window 40 --percentile 99 --out $(HOLD_LOSS_DIR)/hold_loss.rst
