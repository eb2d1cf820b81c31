# Detailed route and antenna repair on the routed wires
set ::clock_tree_built 1
source flow/common.tcl
source flow/reroute.tcl
load_stage global_route
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports

set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_options

# Each round of diodes routes only the nets of the diodes and of the cells that they moved, in 20
# iterations: in run 30 the first round's 76 nets kept 3 violations from the 20th iteration to the
# 40th. Taking in the fixed nets around the violations that remain made them worse (3 to 9, then
# about 1,200 to start the next route), so that is not done.
set antenna_options [list -output_drc $reports/route_drc.rpt -droute_end_iter 20 -verbose 1]
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  reroute_snapshot
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  reroute_guides [reroute_touched]
  detailed_route {*}$antenna_options
}
reroute_check_open
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/routed.odb

set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route violations $violations"
