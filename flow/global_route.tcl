# Global route, repair on its parasitics, antenna diodes
set ::clock_tree_built 1
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/common.tcl
load_stage cts
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports

# Capacity kept back per layer. The placer reads these too, so they are set only here.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets lose the tree builder's non-default rules where the settings say so
if {[info exists clock_rules] && !$clock_rules} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

placement_padding
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
utl::redirectFileBegin $reports/global_route_unrepaired.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd

# Each repair is followed by legalisation and the route of the nets that it touched, and the next
# one works on the parasitics of those routes. The incremental routes may leave a few gcells over;
# the first route above and the final one below may not.
proc route_repaired {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::reports/congestion_$name.rpt
  estimate_parasitics -global_routing
  puts "global route after $name: setup [format %.3f [worst_slack -max]] ns,\
    hold [format %.3f [worst_slack -min]] ns"
}

# These parasitics come from the platform's nominal layer RC, while the sign-off extracts the slow
# corner with the kit's maximum rules. Run 27's partition had +0.445 ns here and -0.419 ns at
# sign-off, -0.049 ns once the routed slews were repaired (run 29). So setup is repaired with a
# margin, setup_margin (0.5 ns unless the settings say otherwise), and slew and capacitance with
# design_margin percent (20 unless the settings say otherwise).
set setup_margin [expr {[info exists setup_margin] ? $setup_margin : 0.5}]
set design_margin [expr {[info exists design_margin] ? $design_margin : 20}]
# Share of the failing endpoints that setup repair works on, in percent (100 unless the settings
# say otherwise)
set setup_repair_tns [expr {[info exists setup_repair_tns] ? $setup_repair_tns : 100}]

# Setup and hold are repaired in turn: together they stopped the top with GRT-0232 (run 26). The
# setup repair's routes can stretch a net that it did not touch, as u_root.seed[8] of the top's
# diagonal unit grew to 0.81 pF (run 26), so the slew and capacitance repair runs again after it.
repair_design -slew_margin $design_margin -cap_margin $design_margin
route_repaired repair_design
if {![info exists setup_repair] || $setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns
  route_repaired repair_setup
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  route_repaired repair_design_setup
}
repair_timing -hold -hold_margin $hold_margin
route_repaired repair_hold

# The incremental routes may leave gcells over, and the detailed route refuses guides marked
# congested (DRT-0352, run 30's first detailed route, after 20% repair margins). So the repaired
# design is routed again whole; this route may not leave any gcell over.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_final.rpt -verbose

# That route sends some nets a long way round where the incremental ones had not: in run 30 it took
# _11828_, whose loads lie 45 x 139 um from its driver, 300 um east and back, for -1.19 ns and 43
# slew misses that the detailed route kept (-2.40 ns once extracted, run 35). Its own parasitics
# are repaired once more, with an incremental route that may not leave a gcell over (run 36).
estimate_parasitics -global_routing
puts "global route after the final route: setup [format %.3f [worst_slack -max]] ns,\
  hold [format %.3f [worst_slack -min]] ns, [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance pins over"
repair_design -slew_margin $design_margin -cap_margin $design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final_repair.rpt
estimate_parasitics -global_routing
puts "global route after its repair: setup [format %.3f [worst_slack -max]] ns,\
  hold [format %.3f [worst_slack -min]] ns"

# Reports before the antenna diodes. After the antenna repair the estimate has no routes to read
# (EST-0005 at the top in run 26), so nothing is repaired or estimated after it.
utl::redirectFileBegin $reports/global_route_summary.rpt
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
exec cat $reports/global_route_summary.rpt >@ stdout
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/global_route_hold.rpt

# Diodes where the estimate breaks the antenna rule. The SRAMs and the partition abstract get a gate
# area on their input pins in their run-time LEFs, so that nets into them are repaired as well.
# Their load is repaired on the extracted wires by the ECO stage.
# The repaired database is kept, so that a trial can start again from here. antenna_options (none
# unless the settings say otherwise) can, for example, keep the repair to diodes (-diode_only).
write_db $build/global_route_repaired.odb
set antenna_options [expr {[info exists antenna_options] ? $antenna_options : {}}]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 {*}$antenna_options
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

write_db $build/global_route.odb
