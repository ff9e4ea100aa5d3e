# CLOCKS
set core_period 888.889
set fab_period 2500
set crossing_bound $core_period
# Release 1.6 has the 256-word macro.
set sram_master fakeram7_256x256
source [file join [file dirname [info script]] kalix_mfe_common.sdc]

# TEST PORTS
# Functional use holds scan_mode, scan_en and scan_in low, so the clock gates follow their enables and
# no scan input is ever sampled.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# WEST STREAM AND CORE RESET
set west_inputs [get_ports {in_data[*] in_valid rst_core_n}]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# EAST STREAM
set east_outputs [get_ports {out_data[*] out_digits[*] out_valid}]
set_input_delay {*}$core_outside -max 355 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 355 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# AHB-LITE AND FABRIC RESET
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# SCAN OUTPUTS
# Nothing samples scan_out in functional use, but once the chains are stitched each port follows the last
# flop of its chain. Each takes the budget of the reset beside it on the south edge, so that no stitched
# path is left untimed. Until then the ports are tied low.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$fab_outside -max 1250 [get_ports {scan_out[8]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[8]}]
