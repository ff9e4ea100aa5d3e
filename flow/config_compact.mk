# Release 1.4, compact derivative: the settings of release 1.3 (those of release 1.0), with the outline,
# the K and X column and the spare cells below. The specification's section "Release 1.4, compact derivative"
# derives each figure.
include flow/config.mk

# OUTLINE
# 688 rows of 0.27 um give a core 185.76 um tall; 1,140 double sites give a core 123.12 um wide. The die is
# four rows wider each way, 125.28 x 187.92 um (23,542.6 um2), height 1.5 times the width. The starting
# utilization is derived from release 1.3's scan netlist (7,275.2 um2) and the macros (7,780.5 um2) over the
# core (22,870.8 um2); the 53% sizing rule of release 1.0 gives way to the die-area goal.
export DIE_AREA             = 0 0 125.28 187.92
export CORE_AREA            = 1.08 1.08 124.2 186.84
export CORE_UTILIZATION     = 65.83
export CORE_UTILIZATION_TOLERANCE = 0.5

# MACRO COLUMNS
# K and X lie flush with the core's west edge, pins facing east. The gap, the Y, D and E column and the east
# band keep release 1.0's widths.
export MACRO_WEST_OFFSET    = 0

# SPARE CELLS
# One cluster at each point of a regular grid over the standard-cell rows, tied low, outputs open. A row of
# the grid runs along the two rows between the halos of K and X (y 93.69 um), and two pitches further north
# another runs along the two rows between Y and D (y 117.45 um), so that no strip of rows between macros lies
# far from a cluster.
export SPARE_PITCH_X        = 17.28
export SPARE_PITCH_Y        = 11.88
export SPARE_ROW_Y          = 93.69
export SPARE_CELLS          = TIELOx1_ASAP7_75t_L:tie NAND2x1_ASAP7_75t_L:nand2_0 NAND2x1_ASAP7_75t_L:nand2_1 \
                               NOR2x1_ASAP7_75t_L:nor2_0 NOR2x1_ASAP7_75t_L:nor2_1 INVx1_ASAP7_75t_L:inv_0 \
                               INVx1_ASAP7_75t_L:inv_1 AOI22x1_ASAP7_75t_L:aoi22 XOR2x1_ASAP7_75t_L:xor2 \
                               BUFx2_ASAP7_75t_L:buf SDFHx1_ASAP7_75t_L:dff
export SPARE_REACH          = 6
# Largest Manhattan distance from any standard-cell site to the nearest spare of each type, which the spare
# check holds the layout to. It is 20.4 um at the core's corners and west edge, against 14.6 um (half of each
# pitch) between grid points on open rows.
export SPARE_MAX_DISTANCE   = 21
