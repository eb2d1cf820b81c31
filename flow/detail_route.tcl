# Detailed route and antenna repair on the routed wires
set ::clock_tree_built 1
source flow/common.tcl
load_stage global_route
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports

set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_options

# Each round of diodes routes the design again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/routed.odb

# Parasitics for the ECO. Extraction drops the router's patches, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef

set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route violations $violations"
