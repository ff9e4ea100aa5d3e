# PLATFORM
export PLATFORM_DIR         ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF             = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF               = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIB            = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export LIB_GROUPS           = AO INVBUF OA SIMPLE SEQ
export VT_FLAVORS           = LVT SLVT
export SET_RC_TCL           = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES            = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH_FILE    = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES            = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY      = fakeram7_64x256
export PLACE_SITE           = asap7sc7p5t

# FLOORPLAN
# The outline is frozen with the RTL. It was sized for 53% starting utilization of the scan netlist and
# the macros, with a height 1.5 times the width, and stays as it is whatever the netlist does later.
export DIE_AREA             = 0 0 140.076 210.114
export CORE_AREA            = 1.08 1.08 138.996 208.98
export CORE_UTILIZATION     = 53
export CORE_UTILIZATION_TOLERANCE = 0.5
export DIE_ASPECT_RATIO     = 1.5
export SLICE_COUNT          = 256
export TAP_CELL_NAME        = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE     = 36
export TAP_REACH            = 30
export MACRO_HALO           = 1.08
export MACRO_PIN_CHANNEL    = 4.32
export MACRO_WEST_OFFSET    = 15.12
export MACRO_EAST_OFFSET    = 18.36
export MIN_MACRO_ROW_RUN    = 14

# PINS
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# LAYERS
export MIN_ROUTING_LAYER    = M1
export MAX_ROUTING_LAYER    = M7
export SUPPLY_LAYERS        = M8 M9
export PDN_PIN_LAYER        = M9

# PLACEMENT
export PLACE_DENSITY        = 0.62
export NUM_CORES            = 4

# POWER GRID
export PDN_RAIL_WIDTH       = 0.018
export PDN_HORIZONTAL_WIDTH = 0.08
export PDN_HORIZONTAL_PITCH = 10.8
export PDN_VERTICAL_WIDTH   = 1.6
export PDN_VERTICAL_PITCH   = 7.2
export PDN_VERTICAL_OFFSET  = 3.6
export PDN_CUT_PITCH        = 0.114

# SCAN
export TIELO_CELL_AND_PORT  = TIELOx1_ASAP7_75t_L L
export SCAN_CORE_CHAINS     = 8
export SYNC_FIRST_STAGE     = [./]meta_q(\[[0-9]+\])?
export SCAN_ENABLE_BUFFER   = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT   = 32
export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CORNERS
export FAST_LIB_CORNER      = FF

# CLOCK TREE
export CTS_ROOT_BUF         = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER       = M5
export MIN_CLK_ROUTING_LAYER = M4
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW         = 30
export CTS_MAX_SLEW         = 50
export SRAM_CLOCK_CANDIDATES = 24
export SRAM_SETUP_RESERVE   = 100
export SRAM_HOLD_TARGET     = 15

# TIMING REPAIR
export SETUP_SLACK_MARGIN   = 10
export HOLD_MARGIN_CTS      = 5
export HOLD_MARGIN_GLOBAL_ROUTE = 15
export HOLD_MARGIN_ROUTE    = 8
export HOLD_FINAL_MARGIN    = 6
export HOLD_BUFFER_PERCENT  = 20
# The kit's hold buffers fall under the bar on weak cells above, and are freed for hold repair alone.
export HOLD_BUFFER_CELLS    = HB*_ASAP7_75t_L

# ROUTING
export ROUTING_LAYER_ADJUSTMENT = 0.0
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -verbose
export DETAILED_ROUTE_END_ITERATION = 64
# The router draws no wire on M1. One laid along a cell's pin widens the metal over the pin's V0 contact,
# which must match the M1 width exactly, and pins on M1 are still reached by vias from M2.
export DETAILED_ROUTE_ARGS  = -bottom_routing_layer M2
export FILL_CELLS           = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                               FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
