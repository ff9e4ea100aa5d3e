source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
read_stage_def $::env(INPUT_DEF)

# NETLIST
# Taps, fillers and decaps have no timing view, so the hand-off netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$::env(DESIGN_NAME).v

# SUPPLY PINS
# The M9 straps are the supply pins. Their wires and the vias up to them leave this session's copy of the
# layout, so that the abstract blocks M1 to M8 over the whole block and leaves M9 to the pins alone.
set pin_layer $::env(PDN_PIN_LAYER)
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set top [[$via getTopLayer] getName]
      } else {
        set top [[$box getTechLayer] getName]
      }
      if {$top eq $pin_layer} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "abstract: $removed shapes on $pin_layer and vias up to it left out"

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
