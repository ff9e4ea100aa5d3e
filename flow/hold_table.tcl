# HOLD ENDPOINT GROUPS
# Each endpoint under the hold margin, and each buffer that hold repair added, is put in one group by
# what it ends on. The groups follow the causes that the specification names for hold buffers.
proc hold_group {endpoint startpoint} {
  if {[string first / $endpoint] < 0} { return "output ports" }
  set inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
  set pin [string range $endpoint [expr {[string last / $endpoint] + 1}] end]
  set db_inst [[ord::get_db_block] findInst $inst]
  if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} { return "SRAM inputs" }
  if {$startpoint ne "" && [string first / $startpoint] < 0} { return "input ports" }
  if {$pin eq "SI"} { return "scan links" }
  if {[regexp {u_(decompose|endomorphism)\.(acc_sum|acc_carry|partial_sum|partial_carry|c1_sum|c1_carry|c2_sum|c2_carry)_q} $inst]} {
    return "multiplier accumulators"
  }
  if {[regexp {u_(decompose|endomorphism)\.(operand|lane[01]_digits|digit)_q} $inst]} {
    return "multiplier operand and digit shift"
  }
  if {[regexp {^u_(sram_[a-z])\.(hold_|read_)} $inst]} { return "SRAM wrapper registers" }
  if {[regexp {^u_([a-z_]+)\.} $inst match module]} { return "other registers, $module" }
  return "other registers"
}

# Endpoints under the margin in each scene, with their start and group, one line each.
proc hold_endpoint_table {file margin_ps} {
  set channel [open $file w]
  puts $channel "scene,endpoint,startpoint,slack_ps,group"
  set counts {}
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    set paths [find_timing_paths -path_delay min -scene $scene -slack_max $margin_ps \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set startpoint [get_full_name [get_property $path startpoint]]
      set slack [get_property $path slack]
      set group [hold_group $endpoint $startpoint]
      puts $channel [format "%s,%s,%s,%.1f,%s" $scene $endpoint $startpoint $slack $group]
      dict incr counts [list $group $scene]
      if {![dict exists $counts worst $group $scene] || $slack < [dict get $counts worst $group $scene]} {
        dict set counts worst $group $scene $slack
      }
    }
  }
  close $channel
  return $counts
}

# The buffers that hold repair added (named hold*) by the group of the endpoints that they feed. A chain
# of them counts once for each buffer, against the group of its first load that is not a hold buffer.
proc hold_buffer_of {inst} { regexp {^hold[0-9]+$} [$inst getName] }

proc hold_buffer_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return $loads }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {[hold_buffer_of $load]} {
      lappend loads {*}[hold_buffer_loads $load]
    } else {
      lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
  return $loads
}

proc hold_buffer_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![hold_buffer_of $inst]} {
      # A port buffer passes its port on.
      set input [$inst findITerm A]
      if {[regexp {^input[0-9]+$} [$inst getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach bterm [[$input getNet] getBTerms] { return [$bterm getName] }
      }
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[hold_buffer_of $inst]} { dict set names [$inst getName] 1 }
  }
  return $names
}

# Counts come back as group {total added}, where added are the buffers not named in earlier.
proc hold_buffer_table {file {earlier {}}} {
  set channel [open $file w]
  puts $channel "buffer,cell,source,load,group,added"
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_buffer_of $inst]} { continue }
    set source [hold_buffer_source $inst]
    set loads [hold_buffer_loads $inst]
    set load [lindex $loads 0]
    set group [hold_group $load $source]
    set added [expr {![dict exists $earlier [$inst getName]]}]
    puts $channel [format "%s,%s,%s,%s,%s,%d" [$inst getName] [[$inst getMaster] getName] $source $load $group $added]
    if {![dict exists $counts $group]} { dict set counts $group {0 0} }
    lassign [dict get $counts $group] total new
    dict set counts $group [list [incr total] [incr new $added]]
  }
  close $channel
  return $counts
}

# A summary table in the stage's log: endpoints under the margin by scene (count and worst slack in ps),
# the buffers that this stage added, and all in place, for each group.
proc hold_summary {label endpoints buffers} {
  set groups [lsort -unique [concat [lmap key [dict keys $endpoints] { if {$key eq "worst"} continue; lindex $key 0 }] \
    [dict keys $buffers]]]
  puts "$label"
  puts [format "  %-36s %9s %9s %9s %9s %8s %8s" group func_ss func_ff shift_ss shift_ff added buffers]
  set sums {0 0}
  foreach group $groups {
    set cells {}
    foreach scene {func_ss func_ff shift_ss shift_ff} {
      if {[dict exists $endpoints [list $group $scene]]} {
        lappend cells [format "%d/%.0f" [dict get $endpoints [list $group $scene]] [dict get $endpoints worst $group $scene]]
      } else {
        lappend cells "-"
      }
    }
    lassign [expr {[dict exists $buffers $group] ? [dict get $buffers $group] : {0 0}}] total added
    puts [format "  %-36s %9s %9s %9s %9s %8d %8d" $group {*}$cells $added $total]
    set sums [list [expr {[lindex $sums 0] + $added}] [expr {[lindex $sums 1] + $total}]]
  }
  puts [format "  %-36s %9s %9s %9s %9s %8d %8d" all "" "" "" "" {*}$sums]
}
