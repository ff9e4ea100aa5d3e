source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
read_stage_def $::env(INPUT_DEF)
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
timing_summary "global route"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $out/timing_global_route.txt

# STATIC IR DROP
# The technology gives M8 and M9 no resistance, and the drop analysis refuses a grid on them without it,
# so they take the values of the extraction rules here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $out/ir_$net.rpt -voltage_file $out/ir_$net.csv
}
