source [file join [file dirname [info script]] scenes.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set started [clock milliseconds]
set database [setting INPUT_DB build/kalix_mfe/final/final.odb]
set parasitics [setting INPUT_SPEF [file rootname $database].spef]
set chain_table [setting SCAN_CHAIN_TABLE build/kalix_mfe/handoff/kalix_mfe_scan_chains.csv]
set out [setting RESULTS_DIR build/kalix_mfe/eco_count]
set counter_patterns [setting ECO_COUNTER_PATTERNS {
  {u_sequencer\.pairs_in_q\[[0-9]+\](\$.*)?}
  {u_sequencer\.pairs_out_q\[[0-9]+\](\$.*)?}
  {u_sequencer\.range_errors_q\[[0-9]+\](\$.*)?}
}]
set fabric_patterns [setting ECO_FABRIC_PATTERNS {{u_regs\..*} {u_status_sync\..*}}]
set register_patterns [setting ECO_REGISTER_PATTERNS {
  {u_regs\.enable_q(\$.*)?}
  {u_regs\.hrdata_q\[0\](\$.*)?}
  {u_regs\.hrdata_q\[1\](\$.*)?}
}]
foreach file [list $database $parasitics $chain_table] {
  if {![file readable $file]} { error "eco count: cannot read $file" }
}

set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}
set problems {}

# HELPERS
proc result {name value} {
  lappend ::results "$name $value"
  puts "$name $value"
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc inst_name {inst} { string map {\\ {}} [$inst getName] }
proc net_name {net} { string map {\\ {}} [$net getName] }

proc register_master {master} {
  set name [$master getName]
  if {![info exists ::register_masters($name)]} {
    if {[$master isBlock]} {
      set ::register_masters($name) 1
    } else {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell eq ""} { error "eco count: $name has no Liberty cell" }
      set ::register_masters($name) [get_property $cell is_sequential]
    }
  }
  return $::register_masters($name)
}

proc matching_insts {pattern} {
  set cells [get_cells -quiet -regexp $pattern]
  if {[llength $cells] == 0} { error "eco count: no instance matches $pattern" }
  return [lmap cell $cells { sta::sta_to_db_inst $cell }]
}

proc matching_registers {pattern} {
  set registers [lmap inst [matching_insts $pattern] {
    if {![register_master [$inst getMaster]]} continue
    set inst
  }]
  if {[llength $registers] == 0} { error "eco count: no register matches $pattern" }
  return $registers
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco count: [inst_name $inst] has no connected $name" }
  return $iterm
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

proc output_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

# One driver per net is expected. A port drives as an input BTerm.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return [list none {}]
}

proc pattern_label {pattern} {
  string map {{\[[0-9]+\]} {[*]} {(\$.*)?} {} {\.} . {.*} * \\ {}} $pattern
}

proc pin_key {iterm} { return "[inst_name [$iterm getInst]]/[[$iterm getMTerm] getName]" }

proc histogram {items} {
  set counts {}
  foreach item $items { dict incr counts $item }
  return [lsort -stride 2 -index 0 $counts]
}

# Follows a clock net up through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  set name [$net getName]
  if {[info exists ::clock_roots($name)]} { return $::clock_roots($name) }
  lassign [net_driver $net] kind driver
  set root none
  if {$kind eq "port"} {
    set root [$driver getName]
  } elseif {$kind eq "cell"} {
    set inputs [input_iterms $driver]
    if {[llength $inputs] != 1} {
      set inputs [lmap iterm $inputs { if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue; set iterm }]
    }
    if {[llength $inputs] == 1} { set root [clock_root [[lindex $inputs 0] getNet]] }
  }
  set ::clock_roots($name) $root
  return $root
}

# Walks back from a net through cells with one signal input (buffers, inverters, hold cells).
proc chain_source {net} {
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} { return [list $kind $driver] }
    if {[register_master [$driver getMaster]]} { return [list register $driver] }
    set inputs [input_iterms $driver]
    if {[llength $inputs] != 1} { return [list logic $driver] }
    set net [[lindex $inputs 0] getNet]
  }
}

# FAN-IN CONES
# A cone runs back from the target pins to register outputs, macro outputs and ports. A cone cell is
# exclusive when every path from its output ends on a target pin, so the ECO may rebuild it.
proc fanin_cone {targets} {
  set cells {}
  set sources {}
  set ports {}
  set seen {}
  set queue [lmap iterm $targets { $iterm getNet }]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      dict set ports [$driver getName] 1
    } elseif {$kind eq "cell" && [register_master [$driver getMaster]]} {
      dict set sources [inst_name $driver] $net
    } elseif {$kind eq "cell" && ![dict exists $cells [inst_name $driver]]} {
      dict set cells [inst_name $driver] $driver
      foreach iterm [input_iterms $driver] { lappend queue [$iterm getNet] }
    }
  }
  return [list $cells $sources $ports]
}

proc loads_inside {inst inside targets} {
  foreach iterm [output_iterms $inst] {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[dict exists $targets [pin_key $load]]} continue
      if {![dict exists $inside [inst_name [$load getInst]]]} { return 0 }
    }
  }
  return 1
}

proc report_cone {prefix targets} {
  set target_keys {}
  foreach iterm $targets { dict set target_keys [pin_key $iterm] 1 }
  lassign [fanin_cone $targets] cells sources ports

  set drivers {}
  foreach iterm $targets {
    lassign [net_driver [$iterm getNet]] kind driver
    if {$kind eq "cell"} {
      set master [[$driver getMaster] getName]
      if {[register_master [$driver getMaster]]} { set master register.$master }
    } else {
      set master $kind
    }
    lappend drivers $master
    result $prefix.d_driver.[inst_name [$iterm getInst]] $master
  }
  foreach {master count} [histogram $drivers] { result $prefix.d_driver_master.$master $count }

  result $prefix.cone_cells [dict size $cells]
  foreach {master count} [histogram [lmap inst [dict values $cells] { [$inst getMaster] getName }]] {
    result $prefix.cone_master.$master $count
  }
  result $prefix.cone_source_registers [dict size $sources]
  result $prefix.cone_source_ports [dict size $ports]
  foreach port [lsort [dict keys $ports]] { result $prefix.cone_source_port.$port 1 }

  set direct 0
  dict for {name inst} $cells { incr direct [loads_inside $inst $cells $target_keys] }
  set exclusive $cells
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $exclusive {
      if {![loads_inside $inst $exclusive $target_keys]} {
        dict unset exclusive $name
        set changed 1
      }
    }
  }
  result $prefix.cone_cells_loads_in_cone $direct
  result $prefix.cone_cells_exclusive [dict size $exclusive]
  result $prefix.cone_cells_shared [expr {[dict size $cells] - [dict size $exclusive]}]

  # NETS ROUTED AGAIN
  set d_nets {}
  foreach iterm $targets { dict set d_nets [net_name [$iterm getNet]] 1 }
  set inner {}
  set boundary {}
  dict for {name inst} $exclusive {
    foreach iterm [output_iterms $inst] { dict set inner [net_name [$iterm getNet]] 1 }
  }
  dict for {name inst} $exclusive {
    foreach iterm [input_iterms $inst] {
      set net [net_name [$iterm getNet]]
      if {![dict exists $inner $net]} { dict set boundary $net 1 }
    }
  }
  set all [dict merge $d_nets $inner $boundary]
  result $prefix.d_nets [dict size $d_nets]
  result $prefix.exclusive_cone_nets [dict size $inner]
  result $prefix.d_and_exclusive_cone_nets [dict size [dict merge $d_nets $inner]]
  result $prefix.exclusive_cone_input_nets [dict size $boundary]
  result $prefix.nets_touched [dict size $all]
  return [list $cells $sources]
}

# COUNTER REGISTERS
set counters {}
foreach pattern $counter_patterns {
  set registers [matching_registers $pattern]
  result counter.pattern_matches.[pattern_label $pattern] [llength $registers]
  lappend counters {*}$registers
}
set counters [lsort -unique $counters]
result counter.registers [llength $counters]
foreach {master count} [histogram [lmap inst $counters { [$inst getMaster] getName }]] {
  result counter.master.$master $count
}

set counter_box [list inf inf -inf -inf]
set windows {}
set window_size [expr {10 * $dbu}]
foreach inst $counters {
  set box [$inst getBBox]
  lassign $counter_box x0 y0 x1 y1
  set counter_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  set column [expr {(([$box xMin] + [$box xMax]) / 2) / $window_size}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2) / $window_size}]
  dict incr windows "$column $row"
}
lassign $counter_box x0 y0 x1 y1
result counter.bbox_um "[um $x0],[um $y0],[um $x1],[um $y1]"

set leaves {}
set roots {}
foreach inst $counters {
  set net [[pin $inst CLK] getNet]
  lappend leaves [net_name $net]
  lappend roots [clock_root $net]
}
foreach {root count} [histogram $roots] { result counter.clock_root.$root $count }
result counter.clock_leaf_nets [llength [lsort -unique $leaves]]
foreach {leaf count} [histogram $leaves] { result counter.clock_leaf.$leaf $count }

# COUNTER CONES
set counter_d [lmap inst $counters { pin $inst D }]
lassign [report_cone counter $counter_d] counter_cells counter_sources

# SYNCHRONOUS RESET
# The core reset is found from its port: forward through logic to the register that samples it, then
# forward from that register through single-input cells, which form its buffer tree.
set reset_port [$block findBTerm rst_core_n]
if {$reset_port eq "NULL"} { error "eco count: no port rst_core_n" }
set reset_registers {}
set queue [list [$reset_port getNet]]
set seen {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[register_master [$inst getMaster]]} {
      dict set reset_registers [inst_name $inst] $inst
    } else {
      foreach iterm [output_iterms $inst] { lappend queue [$iterm getNet] }
    }
  }
}
result reset.port_registers [dict size $reset_registers]
foreach name [lsort [dict keys $reset_registers]] { result reset.port_register.$name 1 }
set reset_register [lmap {name inst} $reset_registers {
  if {![dict exists $counter_sources $name]} continue
  set inst
}]
if {[llength $reset_register] != 1} {
  error "eco count: [llength $reset_register] registers sampling rst_core_n feed the counters, expected one"
}
set reset_root [[lindex [output_iterms $reset_register] 0] getNet]
result reset.register [inst_name $reset_register]
result reset.register_net [net_name $reset_root]

set reset_nets [dict create [net_name $reset_root] 0]
set queue [list $reset_root]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  set inversions [dict get $reset_nets [net_name $net]]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[register_master [$inst getMaster]] || [llength [input_iterms $inst]] != 1} continue
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    set step [get_property $cell is_inverter]
    foreach iterm [output_iterms $inst] {
      set next [$iterm getNet]
      if {[dict exists $reset_nets [net_name $next]]} continue
      dict set reset_nets [net_name $next] [expr {$inversions + $step}]
      lappend queue $next
    }
  }
}
result reset.tree_nets [dict size $reset_nets]

set direct {}
set entry_nets {}
foreach iterm $counter_d {
  lassign [net_driver [$iterm getNet]] kind driver
  if {$kind ne "cell"} continue
  foreach input [input_iterms $driver] {
    set net [net_name [$input getNet]]
    if {[dict exists $reset_nets $net]} {
      dict set direct [inst_name $driver] 1
      dict incr entry_nets $net
      set entry_net($net) [$input getNet]
    }
  }
}
result reset.counter_d_drivers_direct [dict size $direct]
result reset.counter_d_drivers_other [expr {[llength $counter_d] - [dict size $direct]}]
foreach {net count} [lsort -stride 2 -index 0 $entry_nets] {
  result reset.counter_entry_net.$net.d_drivers $count
  result reset.counter_entry_net.$net.inversions [dict get $reset_nets $net]
  set loads 0
  set outside 0
  foreach load [$entry_net($net) getITerms] {
    if {![$load isInputSignal]} continue
    incr loads
    if {![dict exists $counter_cells [inst_name [$load getInst]]]} { incr outside }
  }
  result reset.counter_entry_net.$net.loads $loads
  result reset.counter_entry_net.$net.loads_outside_counter_cone $outside
}

set through_logic 0
foreach iterm $counter_d {
  lassign [net_driver [$iterm getNet]] kind driver
  if {$kind ne "cell" || [dict exists $direct [inst_name $driver]]} continue
  lassign [fanin_cone [list $iterm]] cells sources ports
  if {[dict exists $sources [inst_name $reset_register]]} { incr through_logic }
}
result reset.counter_d_reached_through_logic $through_logic

# FABRIC REGISTERS
# The box for the new clk_fab registers is centred on the median register position, because the first
# stage of the core reset flag is placed by its port at the south edge.
proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} { return [lindex $values $middle] }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc centres {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list $xs $ys]
}

set fabric {}
foreach pattern $fabric_patterns {
  set group [lmap inst [matching_registers $pattern] {
    if {[clock_root [[pin $inst CLK] getNet]] ne "clk_fab"} continue
    set inst
  }]
  if {[llength $group] == 0} { error "eco count: no clk_fab register matches $pattern" }
  lassign [centres $group] xs ys
  set label [pattern_label $pattern]
  result fabric.$label.clk_fab_registers [llength $group]
  result fabric.$label.median_um "[um [median $xs]],[um [median $ys]]"
  lappend fabric {*}$group
}
lassign [centres $fabric] xs ys
set fabric_x [expr {round([median $xs])}]
set fabric_y [expr {round([median $ys])}]
result fabric.clk_fab_registers [llength $fabric]
result fabric.median_um "[um $fabric_x],[um $fabric_y]"
result fabric.centre_range_um "[um [tcl::mathfunc::min {*}$xs]],[um [tcl::mathfunc::min {*}$ys]],[um [tcl::mathfunc::max {*}$xs]],[um [tcl::mathfunc::max {*}$ys]]"

# FREE SITES
# Placed cells, macro halos and placement blockages hold their sites. Fill is counted as free, because
# the ECO removes it before placing. A site belongs to a box when its centre lies inside.
set regions [dict create]
foreach grow {5 10} {
  lassign $counter_box x0 y0 x1 y1
  set margin [expr {$grow * $dbu}]
  dict set regions counter_box_plus_${grow}um \
    [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set half [expr {10 * $dbu}]
dict set regions fabric_box_20um [list [expr {$fabric_x - $half}] [expr {$fabric_y - $half}] \
  [expr {$fabric_x + $half}] [expr {$fabric_y + $half}]]
set window_registers {}
foreach window [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $windows]]] {
  lassign $window column row
  set name window_[expr {$column * 10}]_[expr {$row * 10}]
  dict set window_registers $name [dict get $windows $window]
  dict set regions $name [list [expr {$column * $window_size}] [expr {$row * $window_size}] \
    [expr {($column + 1) * $window_size}] [expr {($row + 1) * $window_size}]]
}
set extent [list inf inf -inf -inf]
foreach box [dict values $regions] {
  lassign $box x0 y0 x1 y1
  lassign $extent ex0 ey0 ex1 ey1
  set extent [list [expr {min($x0, $ex0)}] [expr {min($y0, $ey0)}] [expr {max($x1, $ex1)}] [expr {max($y1, $ey1)}]]
}
lassign $extent ex0 ey0 ex1 ey1

set rows {}
set row_height 0
foreach row [$block getRows] {
  if {[$row getDirection] ne "HORIZONTAL"} continue
  set site [$row getSite]
  set row_height [$site getHeight]
  lassign [$row getOrigin] x y
  lappend rows [list $x $y [$row getSiteCount] [$row getSpacing] [$site getWidth]]
}
if {[llength $rows] == 0} { error "eco count: the database has no rows" }
set site_area [expr {double([lindex $rows 0 4]) * $row_height / ($dbu * $dbu)}]

set obstacles {}
set spare {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
  }
  if {$x1 <= $ex0 || $x0 >= $ex1 || $y1 <= $ey0 || $y0 >= $ey1} continue
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    lappend spare [list $x0 $y0 $x1 $y1 fill]
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    lappend spare [list $x0 $y0 $x1 $y1 tap]
  } elseif {[string match -nocase *DECAP* [$master getName]]} {
    lappend spare [list $x0 $y0 $x1 $y1 decap]
  }
  lappend obstacles [list $x0 $y0 $x1 $y1]
}
set blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockages
}
result sites.placement_blockages $blockages

proc free_sites {box} {
  lassign $box bx0 by0 bx1 by1
  set inside [lmap obstacle $::obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} continue
    set obstacle
  }]
  set sites 0
  set free 0
  set longest 0
  foreach row $::rows {
    lassign $row rx ry count step width
    set centre [expr {$ry + $::row_height / 2.0}]
    if {$centre < $by0 || $centre >= $by1} continue
    set first [expr {max(0, int(ceil(($bx0 - $rx - $width / 2.0) / $step)))}]
    set last [expr {min($count - 1, int(ceil(($bx1 - $rx - $width / 2.0) / $step)) - 1)}]
    if {$first > $last} continue
    set taken [lrepeat [expr {$last - $first + 1}] 0]
    foreach obstacle $inside {
      lassign $obstacle x0 y0 x1 y1
      if {$y1 <= $ry || $y0 >= $ry + $::row_height} continue
      set from [expr {max($first, int(floor(double($x0 - $rx) / $step)))}]
      set to [expr {min($last, int(ceil(double($x1 - $rx) / $step)) - 1)}]
      for {set site $from} {$site <= $to} {incr site} { lset taken [expr {$site - $first}] 1 }
    }
    set run 0
    foreach used $taken {
      incr sites
      if {$used} {
        set run 0
      } else {
        incr free
        incr run
        set longest [expr {max($longest, $run)}]
      }
    }
  }
  set kinds {fill 0 tap 0 decap 0}
  foreach cell $::spare {
    lassign $cell x0 y0 x1 y1 kind
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {$cx >= $bx0 && $cx < $bx1 && $cy >= $by0 && $cy < $by1} { dict incr kinds $kind }
  }
  return [list $sites $free $longest $kinds]
}

dict for {name box} $regions {
  lassign [free_sites $box] sites free longest kinds
  lassign $box x0 y0 x1 y1
  result sites.$name.box_um "[um $x0],[um $y0],[um $x1],[um $y1]"
  if {[dict exists $window_registers $name]} { result sites.$name.counter_registers [dict get $window_registers $name] }
  result sites.$name.row_um2 [format %.3f [expr {$sites * $site_area}]]
  result sites.$name.free_um2 [format %.3f [expr {$free * $site_area}]]
  result sites.$name.free_sites $free
  result sites.$name.longest_free_run_sites $longest
  result sites.$name.longest_free_run_um [um [expr {$longest * [lindex $rows 0 3]}]]
  dict for {kind count} $kinds { result sites.$name.${kind}_cells $count }
}

# FABRIC REGISTER CONES
set picked {}
foreach pattern $register_patterns {
  set registers [matching_registers $pattern]
  if {[llength $registers] != 1} { error "eco count: $pattern matches [llength $registers] registers, expected one" }
  lappend picked {*}$registers
}
foreach inst $picked { result register.clock_root.[inst_name $inst] [clock_root [[pin $inst CLK] getNet]] }
report_cone register [lmap inst $picked { pin $inst D }]
foreach inst $picked {
  lassign [fanin_cone [list [pin $inst D]]] cells sources ports
  result register.cone_cells.[inst_name $inst] [dict size $cells]
}

# SCAN CHAINS
# Each scan input is traced back through its hold cells to the register or port that feeds it.
set next_in_chain {}
set previous_in_chain {}
set clock_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![register_master $master]} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { dict set clock_of [inst_name $inst] [clock_root [$clock getNet]] }
  set scan [$inst findITerm SI]
  if {$scan eq "NULL" || [$scan getNet] eq "NULL"} continue
  lassign [chain_source [$scan getNet]] kind source
  if {$kind eq "register"} {
    set from [inst_name $source]
  } elseif {$kind eq "port"} {
    set from [$source getName]
  } else {
    lappend problems "scan input of [inst_name $inst] comes from $kind"
    continue
  }
  dict set next_in_chain $from [inst_name $inst]
  dict set previous_in_chain [inst_name $inst] $from
}
set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} continue
  lassign [chain_source [$bterm getNet]] kind source
  if {$kind eq "register"} { dict set scan_outs [inst_name $source] [$bterm getName] }
}

set anchor [inst_name [lindex $picked 0]]
if {![dict exists $previous_in_chain $anchor]} { error "eco count: $anchor has no scan input" }
set first $anchor
while {[dict exists $previous_in_chain $first]} { set first [dict get $previous_in_chain $first] }
set chain {}
set member $first
while {[dict exists $next_in_chain $member]} {
  set member [dict get $next_in_chain $member]
  lappend chain $member
  if {[llength $chain] > [dict size $previous_in_chain]} { error "eco count: the scan chain from $first loops" }
}
set last [lindex $chain end]
set scan_out [expr {[dict exists $scan_outs $last] ? [dict get $scan_outs $last] : "none"}]
if {$scan_out eq "none"} { lappend problems "the chain from $first does not end on a scan output" }
result scan.fabric_chain_scan_in $first
result scan.fabric_chain_scan_out $scan_out
set chain_length_traced [llength $chain]
result scan.fabric_chain_length $chain_length_traced
result scan.fabric_chain_first [lindex $chain 0]
result scan.fabric_chain_last $last
set foreign [llength [lmap member $chain { if {[dict get $clock_of $member] eq "clk_fab"} continue; set member }]]
result scan.fabric_chain_registers_not_clk_fab $foreign
set fabric_total [llength [lmap {name root} $clock_of { if {$root ne "clk_fab"} continue; set name }]]
result scan.clk_fab_registers $fabric_total
result scan.clk_fab_registers_outside_chain [expr {$fabric_total - ($chain_length_traced - $foreign)}]

foreach pattern {{u_regs\.enable_q(\$.*)?} {u_status_sync\.request_q(\$.*)?}} {
  set inst [lindex [matching_registers $pattern] 0]
  set name [inst_name $inst]
  set position [lsearch -exact $chain $name]
  if {$position < 0} { error "eco count: $name is not in the clk_fab chain" }
  result scan.neighbour.$name.position [expr {$position + 1}]
  result scan.neighbour.$name.previous [dict get $previous_in_chain $name]
  result scan.neighbour.$name.next [expr {[dict exists $next_in_chain $name] ? [dict get $next_in_chain $name] : $scan_out}]
}

# The hand-off table must agree with the traced chain.
set table [open $chain_table]
set found 0
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line] || [string match chain,* $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 8} { error "eco count: unparsed line in $chain_table: $line" }
  lassign $fields index clock length inversions scan_in scan_out_port first_flop last_flop
  if {$scan_in ne $first} continue
  incr found
  result scan.table_chain $index
  result scan.table_clock $clock
  result scan.table_length $length
  foreach {field traced} [list length $chain_length_traced scan_out_port $scan_out \
      first_flop [lindex $chain 0] last_flop $last clock clk_fab] {
    if {[set $field] ne $traced} { lappend problems "scan table $field [set $field], traced $traced" }
  }
}
close $table
if {$found != 1} { lappend problems "scan table has $found chains from $first" }

# SETUP SLACK
# Timed as the final timing stage does, on the routed parasitics and the constraints as written.
define_scenes
read_spef $parasitics
read_mode_constraints 0

proc worst_setup {label pins} {
  set paths [find_timing_paths -to $pins -scene func_ss -path_delay max -group_path_count [llength $pins] \
    -endpoint_path_count 1]
  set endpoints {}
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
  if {[dict size $endpoints] != [llength $pins]} {
    lappend ::problems "$label: [dict size $endpoints] of [llength $pins] pins have a setup path"
  }
  if {$worst eq ""} { error "eco count: no setup path ends at $label" }
  lassign $worst slack endpoint startpoint
  result setup_func_ss.$label.worst_ps [format %.1f $slack]
  result setup_func_ss.$label.endpoint $endpoint
  result setup_func_ss.$label.startpoint $startpoint
}

result setup_func_ss.block.worst_ps [format %.1f [worst_slack -max -scene func_ss]]
worst_setup counter_d [get_pins [lmap iterm $counter_d { pin_key $iterm }]]
foreach inst $picked { worst_setup [inst_name $inst] [get_pins [pin_key [pin $inst D]]] }

# RESULTS
result runtime_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
file mkdir $out
set channel [open $out/count.txt w]
puts $channel [join $results \n]
close $channel
puts "written $out/count.txt"
if {[llength $problems] > 0} { error "eco count: [join $problems {; }]" }
