source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(INPUT_DEF)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and a mesh on M8 and M9 only, so M3 to M7 stay free for signals. The rails reach the
# M9 straps through via stacks, which an M8 strap must not cross: the M8 straps are narrow and run along
# the middle of a row, clear of the stacks on the rails either side, and join the M9 straps only.
set row [lindex [[ord::get_db_block] getRows] 0]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
set strap_width $::env(PDN_HORIZONTAL_WIDTH)
set strap_pitch $::env(PDN_HORIZONTAL_PITCH)
# The grid places a strap's centre line at the offset, so half a row puts it midway between the rails.
set strap_offset [expr {$row_height / 2}]
set strap_gap [expr {$strap_pitch / 2 - $strap_width}]
# Stacked vias keep three cuts at the wider pitch, so their pads stay below the width that needs wide
# spacing on M5 to M8 and the cuts keep the via spacing of the upper layers.
set cut $::env(PDN_CUT_PITCH)
lassign $::env(SUPPLY_LAYERS) strap_horizontal strap_vertical
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER) -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $strap_horizontal -width $strap_width -pitch $strap_pitch -spacing $strap_gap -offset $strap_offset
add_pdn_stripe -grid core -layer $strap_vertical -width $::env(PDN_VERTICAL_WIDTH) -pitch $::env(PDN_VERTICAL_PITCH) -offset $::env(PDN_VERTICAL_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers "M2 $strap_vertical" -cut_pitch "$cut $cut" -max_columns 3
add_pdn_connect -grid core -layers "$strap_horizontal $strap_vertical" -cut_pitch "$cut $cut"

# SRAM GRID
# The macros' supply pins are horizontal M4 bars, so they reach the M9 straps above through via stacks.
# Each stack keeps three columns of cuts: as wide as the 1.6 um strap, its M7 pads would break the
# 640 nm limit on horizontal M7 shapes.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers "M4 $strap_vertical" -cut_pitch "$cut $cut" -max_columns 3

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/pdn.def
write_db $::env(RESULTS_DIR)/pdn.odb
stage_cell_count "power grid"
