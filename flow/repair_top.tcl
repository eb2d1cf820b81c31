# Setup repair of the top on its global route, in a session of its own
# In the global-route stage the top's setup repair reroutes its changed nets after every move, and
# ran for 50 minutes without finishing a pass (run 63). Loaded from the database, the same repair
# works on the stored routes and took 7 minutes (run 62, trial t2), so it runs here, and its
# changes are legalised and routed once at the end.
set ::clock_tree_built 1
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/common.tcl
load_stage global_route
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {box adjustments} $region_adjustments {
  foreach {layer adjustment} $adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
set reports $build/reports
set setup_margin [expr {[info exists setup_margin] ? $setup_margin : 0.5}]
set design_margin [expr {[info exists design_margin] ? $design_margin : 20}]

estimate_parasitics -global_routing
puts "before setup repair: setup [format %.3f [worst_slack -max]] ns,\
  TNS [format %.1f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Legalise and route the changed nets
placement_padding
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_setup_repair.rpt
estimate_parasitics -global_routing
puts "after setup repair: setup [format %.3f [worst_slack -max]] ns,\
  TNS [format %.1f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Slew, capacitance and hold on the new routes
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_setup_final.rpt
estimate_parasitics -global_routing

utl::redirectFileBegin $reports/setup_repair_summary.rpt
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
exec cat $reports/setup_repair_summary.rpt >@ stdout
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/setup_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/setup_repair_hold.rpt

# Moved and new cells can break the antenna rule again
set antenna_options [expr {[info exists antenna_options] ? $antenna_options : {}}]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 {*}$antenna_options
check_placement -verbose
check_antennas -report_file $reports/setup_repair_antennas.rpt

write_db $build/setup_repair.odb
