create_clock -name clk_core -period 12.121 [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]

# The flow leaves the scan controls free, so that repair also sees the shift
# paths. Functional timing holds them low, as the tester does.
set scan_free [expr {[info exists ::env(PTRK_SCAN_CONTROLS)] && $::env(PTRK_SCAN_CONTROLS) eq "free"}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en] ;# functional operation, scan shift off
  set_case_analysis 0 [get_ports scan_mode] ;# functional operation, reset synchronizers and clock gates in use
}

source constraints/ptrk_common.tcl

# samples and burst control
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 4.8 [get_ports {smp_* bst_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_* bst_*}]

# decoder
set_input_delay {*}$core_clock -max 6.1 [get_ports dec_bp*]
set_input_delay {*}$core_clock -min 0.0 [get_ports dec_bp*]
set_output_delay {*}$core_clock -max 6.1 [get_ports {dec_sym* dec_flags* dec_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {dec_sym* dec_flags* dec_valid}]

# ahb-lite
set fabric_clock [at_mean_arrival clk_fabric]
set_input_delay {*}$fabric_clock -max 10.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# scan
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$fabric_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$fabric_clock -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0.0 -add_delay [get_ports scan_en]

if {$scan_free} {
  # With the controls free, the enable and mode nets would be timed at the
  # functional period. They change only on the 40 ns shift clock, so the flow
  # bounds them by that period, which counts the 10 ns input delay as shift
  # mode does.
  set_max_delay 40.0 -from [get_ports {scan_en scan_mode}]
}
