source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(NUM_CORES)
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]

# TIE-OFF NETS, ONE PER TOP-LEVEL UNIT
# A single tie net for every flop would span the die during global placement, so each unit gets its own.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
  return top
}
proc tie_net {unit} {
  global block tie_master tie_pin tie_nets
  if {![info exists tie_nets($unit)]} {
    set net [odb::dbNet_create $block "scan_tie_$unit"]
    set cell [odb::dbInst_create $block $tie_master "scan_tie_cell_$unit"]
    [$cell findITerm $tie_pin] connect $net
    set tie_nets($unit) $net
  }
  return $tie_nets($unit)
}

# FLOP SWAP
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} { continue }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  set net [tie_net [unit_of $name]]
  [$scan_inst findITerm SE] connect $net
  [$scan_inst findITerm SI] connect $net
  incr swapped
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr kept }
}
if {$kept > 0} { error "$kept flops have no scan twin" }

# NETLIST AND AREA
set out $::env(RESULTS_DIR)
write_verilog $out/scan.v
write_db $out/scan.odb

set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set report [open $out/scan_area.txt w]
puts $report [format "scan_flops %d" $swapped]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
close $report
puts [format "scan swap: %d flops, %d cells, %.1f um2 of cells, %.1f um2 of macros" $swapped $cells $cell_area $macro_area]
