# Global route of the top, repair on its parasitics, antenna jumpers
# The top's settings leave setup to flow/repair_top.tcl. Unlike the partition's
# flow/global_route.tcl, this stage routes the whole design a second time only where the
# incremental routes have left a gcell over.
set ::clock_tree_built 1
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/common.tcl
load_stage cts
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {box adjustments} $region_adjustments {
  foreach {layer adjustment} $adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}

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

# The router writes a congestion report only for a route that leaves gcells over, so a report
# left by an earlier run must not count
proc route_repaired {name} {
  set report $::reports/congestion_$name.rpt
  file delete -force $report
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  estimate_parasitics -global_routing
  puts "global route after $name: setup [format %.3f [worst_slack -max]] ns,\
    hold [format %.3f [worst_slack -min]] ns"
  return [expr {[file exists $report] && [file size $report] > 0}]
}

# Slew and capacitance with design_margin percent, setup only where the settings ask for it, then
# hold
set design_margin [expr {[info exists design_margin] ? $design_margin : 20}]
repair_design -slew_margin $design_margin -cap_margin $design_margin
set congested [route_repaired repair_design]
if {![info exists setup_repair] || $setup_repair} {
  set setup_margin [expr {[info exists setup_margin] ? $setup_margin : 0.5}]
  repair_timing -setup -setup_margin $setup_margin
  incr congested [route_repaired repair_setup]
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  incr congested [route_repaired repair_design_setup]
}
repair_timing -hold -hold_margin $hold_margin
incr congested [route_repaired repair_hold]

# Where an incremental route has left gcells over, the detailed route refuses their guides
# (DRT-0352, run 30), so the whole design is routed again and repaired once more. Otherwise the
# incremental routes stand: in run 93 none had left a gcell over, and the second whole route sent
# critical nets round the SRAM rows (_04103_, 450 um from driver to loads, by the west corridor
# and the south channel), which took setup from -5.559 to -14.338 ns, and -7.855 ns after repair.
if {$congested} {
  puts "global route: the incremental routes left gcells over, so the design is routed again"
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_final.rpt -verbose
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
} else {
  puts "global route: no incremental route left a gcell over, so the design is not routed again"
}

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

# Antenna jumpers on the estimate (antenna_options, flow/settings/chol.route.tcl); the diodes go
# in on the routed wires, in flow/antenna_top.tcl
write_db $build/global_route_repaired.odb
set antenna_options [expr {[info exists antenna_options] ? $antenna_options : {}}]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 {*}$antenna_options
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

write_db $build/global_route.odb
