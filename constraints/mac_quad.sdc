# mac_quad constraints shared by the modes; the mode file sets core_period and scan_mode

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is 0 in func and 1 in shift; no capture mode is timed
set_case_analysis $scan_mode [get_ports scan_en]

# A timing model is written without the port drivers, which it would count into every arc
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Partition budget: 60% of the period outside on every port but scan_en
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_delay [expr {0.6 * $core_period}]
set registered_inputs [get_ports {core_rst_n op_* rd_* scan_in*}]
set_input_delay {*}$outside -max $outside_delay $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max $outside_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en is a buffered net from the chip's scan port through the top to every scan flop here.
# The top's scan budget is 40% of the period and its buffering another 10%.
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
