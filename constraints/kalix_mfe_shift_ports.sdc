# PORT BUDGETS OF THE SHIFT MODE
# Sourced by each shift mode's constraints, and again by kalix_mfe_shift_gates.sdc once the clock gates
# pass the clock, so that the budgets count from the mean arrival at every register that shift clocks.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# CORE PORTS
# Chains 0 to 7 run on clk_core and chain 8 on clk_fab, so each scan port takes the clock of its chain.
set core_inputs [get_ports {in_data[*] in_valid out_ready rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_ready out_data[*] out_digits[*] out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC PORTS
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n scan_in[8]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[8]}]
set_input_delay {*}$fab_outside -max 3000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 3000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs
