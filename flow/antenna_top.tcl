# Antenna rounds on the top's detailed route
set ::clock_tree_built 1
source flow/common.tcl
source flow/reroute.tcl
load_stage routed_unrepaired
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports

set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_iterations -verbose 1]
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/route_antennas.rpt

# The database is written before the check for open nets, so that a failed stage can be read
write_db $build/routed.odb
reroute_check_open

set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route violations $violations"
