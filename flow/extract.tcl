source [file join [file dirname [info script]] scenes.tcl]

# EXTRACTION OF A ROUTED DEF
# The wires are extracted from the DEF, as the sign-off reads the layout, since an extraction of the
# router's database in its own session gives clock nets about a fifth less resistance.
set_thread_count $::env(NUM_CORES)
read_corner_libraries
read_def $::env(INPUT_DEF)
# The cut layers take the platform's via resistances before extraction, as the sign-off's extraction
# does; without them hold at FF read 0.7 ps better than with them.
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
