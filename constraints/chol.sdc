# chol constraints shared by the modes; the mode file sets core_period, ring_period and scan_mode

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The clocks are asynchronous. Every crossing goes through a synchronizer or a handshake whose data
# is stable when it is taken, so its delay is bound to one core period and its hold is not timed.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core crossings, bound like the core to ring ones
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold across the asynchronous crossings, core to ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold across the asynchronous crossings, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan enable is 0 in func and 1 in shift; no capture mode is timed
set_case_analysis $scan_mode [get_ports scan_en]
# Test mode is 0 in func and 1 in shift, where it opens the clock gates and bypasses the reset synchronizers
set_case_analysis $scan_mode [get_ports test_mode]

# A timing model is written without the port drivers, which it would count into every arc
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The SRAM Liberty limits its address and mask pins to 0.04 ns, which no cell meets at ss, so the
# design's limit, the cell library's 1.5 ns, holds them instead
set_max_transition 1.5 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set stream_inputs [get_ports {load_tdata[*] load_tvalid load_tlast unload_tready}]
set stream_outputs [get_ports {load_tready unload_tdata[*] unload_tvalid unload_tlast}]
set_input_delay {*}$core_outside -max 6.0 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 6.0 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_output_delay {*}$core_outside -max 5.0 [get_ports irq]
set_output_delay {*}$core_outside -min 0 [get_ports irq]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports get 40% of their chain's clock period; chain 11 is the ring domain's
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[11]}]

# Resets assert asynchronously and are released through a synchronizer in their own domain
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Reset release is synchronized in each domain, so the reset pins are bound to one core period
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Reset release is synchronized, so hold from the reset pins is not timed
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
