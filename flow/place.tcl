# Port buffers, design repair, detailed placement and the placed timing report
source flow/common.tcl
load_stage global_place
set_routing_layers -signal [join $routing_layers -]
set reports $build/reports
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Synthesis leaves one tie cell for each constant, which repair does not buffer (the SRAM write
# masks are tied high across the die). Each load gets a tie cell of its own beside it.
foreach port {HI LO} {
  repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/$port]
}
repair_design

placement_padding
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Timing repair can leave slews over the limit, so the design rules get a last pass
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/placed.odb

# Reports at ss with derates and uncertainty from the SDC
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
utl::redirectFileBegin $reports/place_summary.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_cell_usage
utl::redirectFileEnd
exec cat $reports/place_summary.rpt >@ stdout

# Layout picture about 1200 pixels wide, without the supply nets
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1200.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build/placed.png

# Unconstrained endpoints, unclocked registers, missing port delays and loops stop the flow
check_setup -verbose > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt]} {
  error "check_setup is not clean, see $reports/place_check_setup.rpt"
}
