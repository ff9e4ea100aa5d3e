# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_fab}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock paths keep the library's transition limits. A tighter set_max_transition -clock_path would need
# its own measurement on the final tree, so none is set.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has one timing view for every corner, so its arcs carry 10% each way. A derivative on
# another macro names it in sram_master before sourcing this file.
if {![info exists sram_master]} {
    set sram_master fakeram7_64x256
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]

# CROSSINGS
# Every path between the clocks ends on a two-flop synchronizer (enable, snapshot request and acknowledge,
# core reset flag) or on the snapshot shadow registers, which load only after the acknowledge has crossed.
# Bound each path to one period of the faster clock, without the trees, and drop hold, which has no meaning
# for an asynchronous capture.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] $crossing_bound
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
