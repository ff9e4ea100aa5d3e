# CLOCKS
set core_period 10000
set fab_period 10000
set crossing_bound $core_period
source [file join [file dirname [info script]] kalix_mfe_common.sdc]

# TEST PORTS
# Shift mode holds both test controls high. In silicon that opens every clock gate with a test enable.
# The timer passes no clock through a gate whose SE pin is held at 1, so the sign-off, the views and the
# reports of the finished layout read kalix_mfe_shift_gates.sdc after this file, which moves the constant
# off the gates. The layout steps free scan_en instead (flow/scenes.tcl).
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
source [file join [file dirname [info script]] kalix_mfe_shift_ports.sdc]
