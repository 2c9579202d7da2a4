create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]

# scan_mode selects the reset bypass for a whole test session. The tester sets
# it before the first shift, with the clocks stopped, and holds it through
# every shift and capture cycle, so it has no edge to time.
set_case_analysis 1 [get_ports scan_mode]

source constraints/ptrk_common.tcl

# every port has 10 ns against its own clock
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]
set core_inputs [get_ports {smp_* bst_* dec_bp* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {dec_sym* dec_flags* dec_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[8]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[8]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$fabric_clock -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# scan_en switches between shift and capture on the shift clock and reaches
# the scan flops and clock gates of both domains
set_input_delay {*}$fabric_clock -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0.0 -add_delay [get_ports scan_en]
