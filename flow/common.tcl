proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
}

proc read_stage_def {def} {
  read_libraries
  read_def $def
}

# SDC_FILE names one file or several, read in their order.
proc read_constraints {} {
  foreach file $::env(SDC_FILE) { read_sdc $file }
  source $::env(SET_RC_TCL)
}

proc stage_cell_count {label} {
  set cells 0
  set taps 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } else {
      incr cells
    }
  }
  puts [format "%s: %d cells, %d taps, %d macros" $label $cells $taps $macros]
}

proc timing_summary {label} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $label [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
}

# SPARE CELLS
# The spare clusters are fixed in place, and their combinational cells and tie cells are kept as they are,
# so that repair neither resizes nor removes cells whose outputs are open.
proc keep_spares {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_dff [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  if {$kept} { puts "spare cells: $kept kept as they are" }
}
