source [file join [file dirname [info script]] common.tcl]

# The record of one stage at the grade's clock: every setup endpoint under 0 ps by class and unit, and the
# cells on paths within NEAR_PS of the clock by unit, which bounds what Vt alone could be asked to carry.
set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
set near_ps $::env(NEAR_PS)
file delete $out/record.txt $out/record_endpoints.csv
read_stage_def $::env(INPUT_DEF)
if {$::env(RECORD_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_constraints
estimate_parasitics -placement
timing_summary $::env(RECORD_LABEL)

# UNITS AND CLASSES
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_side {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return register
}

# PATHS
# One path for each endpoint, the worst, down to NEAR_PS of slack.
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $near_ps -sort_by_slack]
set ends [open $out/record_endpoints.csv w]
puts $ends "endpoint,unit,class,group,slack_ps,cells"
array set failing {}
array set near_cells {}
array set all_cells {}
set count 0
foreach path $paths {
  set slack [expr {[$path slack] * 1e12}]
  set end_pin [$path pin]
  set start_pin [$path startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set class "[pin_side $start_pin] to [pin_side $end_pin]"
  set group [$path path_group_name]
  if {$group ne "clk_core" && $group ne "clk_fab"} {
    set class "between the clocks"
  }
  set unit [unit_of $end_name]
  set cells {}
  foreach point [$path points] {
    set pin [$point pin]
    if {[$pin is_top_level_port]} { continue }
    set inst [get_full_name [$pin instance]]
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  foreach inst $cells {
    if {![info exists near_cells($inst)]} { set near_cells($inst) $unit }
  }
  if {$slack < 0} {
    set key "$class|$unit"
    if {![info exists failing($key)]} {
      set failing($key) [list 0 $slack $end_name]
    }
    lassign $failing($key) number worst worst_end
    incr number
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end_name
    }
    set failing($key) [list $number $worst $worst_end]
  }
  puts $ends [format "%s,%s,%s,%s,%.1f,%d" $end_name $unit $class $group $slack [llength $cells]]
  incr count
}
close $ends

# CELLS
# Gates carry no unit in a flat netlist, so a cell counts in the unit of the worst endpoint whose path holds it.
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { continue }
  incr total
}

set report [open $out/record.txt w]
puts $report "$::env(RECORD_LABEL): [llength [array names failing]] class and unit pairs with endpoints under 0 ps,\
  $count endpoints within $near_ps ps"
puts $report ""
puts $report [format "%-22s %-18s %9s %10s  %s" class unit endpoints "worst ps" "worst endpoint"]
foreach key [lsort [array names failing]] {
  lassign [split $key |] class unit
  lassign $failing($key) number worst worst_end
  puts $report [format "%-22s %-18s %9d %10.1f  %s" $class $unit $number $worst $worst_end]
}
if {![array size failing]} {
  puts $report "none"
}
puts $report ""
array set near_by_unit {}
foreach inst [array names near_cells] {
  set unit $near_cells($inst)
  if {![info exists near_by_unit($unit)]} { set near_by_unit($unit) 0 }
  incr near_by_unit($unit)
}
puts $report [format "%-18s %10s" "endpoint unit" "near cells"]
set near_total 0
foreach unit [lsort [array names near_by_unit]] {
  incr near_total $near_by_unit($unit)
  puts $report [format "%-18s %10d" $unit $near_by_unit($unit)]
}
puts $report [format "%-18s %10d of %d cells, %.1f%%; the SLVT cap of 25%% is %d cells" all $near_total $total \
  [expr {100.0 * $near_total / $total}] [expr {$total / 4}]]
close $report
puts "record: $count endpoints within $near_ps ps, $near_total cells on their worst paths, $out/record.txt"
