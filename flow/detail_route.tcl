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

# Each round of diodes routes only the nets of the diodes and of the cells that they moved
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  reroute_snapshot
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  set touched [reroute_touched]
  reroute_guides $touched
  reroute_detailed $route_options $route_options $reports/route_drc.rpt $touched
}
reroute_check_open
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/routed.odb

set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route violations $violations"
