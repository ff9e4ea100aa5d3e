source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] hold_table.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_corner_libraries
read_def $::env(INPUT_DEF)
read_scenes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]] || [string match *_clock_buffer [$inst getName]] ||
      [string match *u_macro_gate.u_icg [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
keep_spares
stage_cell_count "before global route"

# GLOBAL ROUTE
# Capacity is not cut below the track count. The SRAMs' pin edges lie beside the via stacks under the M9
# straps, where the global router counts fewer tracks than the detailed router fills, and any cut makes
# those edges overflow while the rest of the die stays under a third used.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
file delete $out/congestion.rpt $out/congestion_repaired.rpt
global_route -congestion_report_file $out/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set overflow [marker_count $out/congestion.rpt]
puts "global route overflow: $overflow gcell edges"
estimate_parasitics -global_routing
scene_summary "global route"
report_checks -scene func_ss -path_delay max -group_path_count 10 -sort_by_slack -digits 1 \
  > $out/setup_before_repair.txt
report_checks -scene func_ff -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
  > $out/hold_before_repair.txt

# REPAIR ON THE GLOBAL ROUTES
# Repair moves and adds cells, so the touched nets are routed again within the same session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set earlier [hold_buffer_names]
set endpoints [hold_endpoint_table $out/hold_endpoints.csv $::env(HOLD_MARGIN_GLOBAL_ROUTE)]

# HOLD MARGIN BY ENDPOINT GROUP
# Where the settings give a group a margin above the stage's own, the capture clock pins of its endpoints
# take the difference as hold uncertainty during the repair, and lose it after. A pin's uncertainty takes
# the place of its clock's, so the clock's own is read once and added. The groups are those of hold_group,
# with spaces as underscores and without commas, and a key may name the mode that it holds for alone.
proc pad_hold_groups {margins base out} {
  set largest $base
  foreach {key ps} $margins { set largest [expr {max($largest, $ps)}] }
  set channel [open $out/hold_padding.csv w]
  puts $channel "mode,pin,group,padding_ps"
  set padded {}
  set clock_uncertainty {}
  foreach mode {func shift} {
    set_mode $mode
    foreach scene [list ${mode}_ff ${mode}_ss] {
      foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $largest \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set key [string map {" " _ , ""} [hold_group $endpoint [get_full_name [get_property $path startpoint]]]]
        if {[dict exists $margins $mode:$key]} { set key $mode:$key }
        if {![dict exists $margins $key] || [string first / $endpoint] < 0} { continue }
        set inst [[ord::get_db_block] findInst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
        set clock_pin ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_pin "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
        if {$clock_pin eq "" || [dict exists $padded $mode $clock_pin]} { continue }
        set padding [expr {[dict get $margins $key] - $base}]
        set clock [get_name [get_property $path endpoint_clock]]
        if {![dict exists $clock_uncertainty $mode $clock]} {
          set_clock_uncertainty -hold 0 [get_pins $clock_pin]
          set bare [get_property [lindex [find_timing_paths -path_delay min -scene $scene -to [get_pins $endpoint]] 0] slack]
          dict set clock_uncertainty $mode $clock [expr {$bare - [get_property $path slack]}]
          puts [format "hold padding, %s: %s has %.1f ps of hold uncertainty" $mode $clock \
            [dict get $clock_uncertainty $mode $clock]]
        }
        set_clock_uncertainty -hold [expr {[dict get $clock_uncertainty $mode $clock] + $padding}] [get_pins $clock_pin]
        dict set padded $mode $clock_pin 1
        puts $channel [format "%s,%s,%s,%.1f" $mode $clock_pin $key $padding]
      }
    }
  }
  set_mode func
  close $channel
  foreach mode {func shift} {
    if {![dict exists $padded $mode]} { dict set padded $mode {} }
    puts "hold padding, $mode: [dict size [dict get $padded $mode]] clock pins"
  }
  return $padded
}

set padded {}
if {[info exists ::env(HOLD_MARGIN_GROUPS)] && $::env(HOLD_MARGIN_GROUPS) ne ""} {
  set group_margins {}
  foreach item $::env(HOLD_MARGIN_GROUPS) {
    lassign [split $item =] key ps
    lappend group_margins $key $ps
  }
  set padded [pad_hold_groups $group_margins $::env(HOLD_MARGIN_GLOBAL_ROUTE) $out]
}
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_GLOBAL_ROUTE) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -hold_missed_only
set_dont_use $::env(HOLD_BUFFER_CELLS)
dict for {mode pins} $padded {
  if {![dict size $pins]} { continue }
  set_mode $mode
  unset_clock_uncertainty -hold [get_pins [dict keys $pins]]
}
set_mode func
hold_summary "hold repair at $::env(HOLD_MARGIN_GLOBAL_ROUTE) ps on global routes" $endpoints \
  [hold_buffer_table $out/hold_buffers.csv $earlier]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
set overflow_repaired [marker_count $out/congestion_repaired.rpt]
puts "global route overflow after repair: $overflow_repaired gcell edges"
estimate_parasitics -global_routing
scene_summary "repaired on global routes"
stage_cell_count "repaired on global routes"

# ANTENNAS
# The technology states no antenna rules, so the check is kept for a kit that does.
set antennas [check_antennas -report_file $out/antennas.txt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas
  global_connect
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  puts "antenna violations after repair: [check_antennas]"
}

# REPORTS
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out/setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out/hold_$scene.txt
}
report_clock_skew -digits 1 > $out/skew.txt
report_design_area
stage_cell_count "global route"

# Detailed routing starts only from global routes without overflow.
if {$overflow > 0 || $overflow_repaired > 0} {
  error "global routes overflow, see $out/congestion.rpt and $out/congestion_repaired.rpt"
}
write_guides $out/route.guide
write_def $out/global.def
write_db $out/global.odb
