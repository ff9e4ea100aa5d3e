# Release 1.6, deep-buffer derivative: the settings of release 1.3 (those of release 1.0) on five
# fakeram7_256x256, with the outline, the three macro columns and the spare cells below. The specification's
# section "Release 1.6, deep-buffer derivative" derives each figure.
include flow/config.mk

# MACROS
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export MACRO_LIB            = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export GDS_ALLOW_EMPTY      = fakeram7_256x256

# OUTLINE
# 913 rows of 0.27 um give a core 246.51 um tall; 1,515 double sites give a core 163.62 um wide. The die is
# four rows wider each way, 165.78 x 248.67 um (41,224.5 um2), height 1.5 times the width. The starting
# utilization of the scan netlist (7,372.0 um2) and the macros (13,965.0 um2) over the core (40,334.0 um2) is
# 52.90%, the row count nearest to 53% at which the aspect is exact.
export DIE_AREA             = 0 0 165.78 248.67
export CORE_AREA            = 1.08 1.08 164.7 247.59

# MACRO COLUMNS
# K and X flush with the core's west edge, pins east. D faces west, its back against the back of Y and E,
# which face the east band. D stands in the middle of the core's height, Y and E on its south edge, so the
# rows of slices 0 to 67 run clear across both eastern columns.
export MACRO_WEST_OFFSET    = 0
export MACRO_COLUMNS        = k,x:east:centre d:west:centre y,e:east:south
export MACRO_INNER_GAP      = 0

# SPARE CELLS
# One column of the grid in each band between the macro columns, where the rows are too narrow for a
# regular pitch to reach, and the rows of the grid repeating from SPARE_ROW_Y.
export SPARE_PITCH_X        = 17.28
export SPARE_PITCH_Y        = 18.95
export SPARE_ROW_Y          = 124.2
export SPARE_COLUMNS_X      = 8.66 21.3 40.26 56.41 74.41 94.12 105.78 116.92 135.72 154.85
export SPARE_CELLS          = TIELOx1_ASAP7_75t_L:tie NAND2x1_ASAP7_75t_L:nand2_0 NAND2x1_ASAP7_75t_L:nand2_1 \
                               NOR2x1_ASAP7_75t_L:nor2_0 NOR2x1_ASAP7_75t_L:nor2_1 INVx1_ASAP7_75t_L:inv_0 \
                               INVx1_ASAP7_75t_L:inv_1 AOI22x1_ASAP7_75t_L:aoi22 XOR2x1_ASAP7_75t_L:xor2 \
                               BUFx2_ASAP7_75t_L:buf SDFHx1_ASAP7_75t_L:dff
export SPARE_REACH          = 6
export SPARE_MAX_DISTANCE   = 21
# Two spare flip-flops beside the register block take clk_fab.
export SPARE_FAB_FLOPS      = 2
