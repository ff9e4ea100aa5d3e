lassign $argv out_dir file_list sdc_file threads
set libraries [lrange $argv 4 end]

# LIBRARIES
# The first library sets the units, so the standard cells come before the SRAM macro.
foreach library $libraries {
    read_liberty $library
}

# Flops must map to DFFHQN*, whose SDFH* twins the scan swap puts in. DFFHQx4 and DFFLQx4 have no
# scan twin, no scan flop has an asynchronous control, and the scan flops come only with the swap.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*}

# SLVT is for the logic of the loops alone, so registers, latches and clock gates stay LVT.
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Weak cells that the platform keeps out of layout stay out of synthesis too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top kalix_mfe {*}$sources

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and duplicate ones too, so that the
# sign-off comparison with the RTL and the floorplan's slice placement find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# BUILD
set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the ports gain nothing from the
# tree. Zero latency keeps synthesis from counting on it.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
report_checks -path_count 100000 -format end > $out_dir/endpoints.txt

# CELLS AND AREA
set cells 0
set area 0.0
set sequential 0
set sequential_area 0.0
set macros 0
set macro_area 0.0
array set flavour_cells {LVT 0 SLVT 0 RVT 0}
array set flavour_area {LVT 0.0 SLVT 0.0 RVT 0.0}
set usage [open $out_dir/cell_usage.txt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$} $line -> count cell_area cell]} {
        continue
    }
    if {$cell eq "cells"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $cell -> suffix]} {
        incr macros $count
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    set flavour [dict get {L LVT SL SLVT R RVT} $suffix]
    incr cells $count
    set area [expr {$area + $cell_area}]
    incr flavour_cells($flavour) $count
    set flavour_area($flavour) [expr {$flavour_area($flavour) + $cell_area}]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
        incr sequential $count
        set sequential_area [expr {$sequential_area + $cell_area}]
    }
}
close $usage

set report [open $out_dir/area.txt w]
puts $report [format "%-22s %8s %12s" "" cells "area (um2)"]
puts $report [format "%-22s %8d %12.1f" "standard cells" $cells $area]
puts $report [format "%-22s %8d %12.1f" "  sequential" $sequential $sequential_area]
foreach flavour {LVT SLVT RVT} {
    puts $report [format "%-22s %8d %12.1f" "  $flavour" $flavour_cells($flavour) $flavour_area($flavour)]
}
puts $report [format "%-22s %8d %12.1f" "macros" $macros $macro_area]
puts $report [format "%-22s %8d %12.1f" "total" [expr {$cells + $macros}] [expr {$area + $macro_area}]]
puts $report ""
puts $report [format "SLVT share of standard cells: %.1f%% (limit 25%%)" [expr {$cells ? 100.0 * $flavour_cells(SLVT) / $cells : 0.0}]]
close $report

# TIMING BY UNIT
array set unit_slack {}
set ends [open $out_dir/endpoints.txt]
foreach line [split [read $ends] \n] {
    if {![regexp {^Endpoint (\S+), slack ([-+0-9.eE]+)} $line -> endpoint slack]} {
        continue
    }
    set unit top
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $endpoint -> name]} {
        set unit $name
    } elseif {![string match *$* $endpoint] && ![string match */* $endpoint]} {
        set unit outputs
    }
    if {![info exists unit_slack($unit)]} {
        set unit_slack($unit) [list $slack $endpoint]
    }
}
close $ends

set report [open $out_dir/timing.txt w]
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report "ideal clocks and wires by fan-out, before placement and repair"
puts $report ""
puts $report [format "%-22s %12s  %s" unit "slack (ps)" "worst endpoint"]
foreach unit [lsort [array names unit_slack]] {
    lassign $unit_slack($unit) slack endpoint
    puts $report [format "%-22s %12.1f  %s" $unit $slack $endpoint]
}
close $report
