source [file join [file dirname [info script]] scenes.tcl]

# EXTRACTION OF A ROUTED DEF
# The wires are extracted from the DEF, as the sign-off reads the layout, since an extraction of the
# router's database in its own session gives clock nets about a fifth less resistance.
set_thread_count $::env(NUM_CORES)
read_corner_libraries
read_def $::env(INPUT_DEF)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
