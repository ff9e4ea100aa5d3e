source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(NUM_CORES)
read_stage_def $::env(INPUT_DEF)
set ::clock_tree_built $::env(HANDOFF_CLOCK_TREE)
read_constraints
write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)
