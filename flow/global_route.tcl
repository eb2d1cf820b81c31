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

# Repair on global route parasitics; moved cells are routed again
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Diodes where the estimate breaks the antenna rule. The SRAMs and the partition abstract get a gate
# area on their input pins in their run-time LEFs, so that nets into them are repaired as well.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

estimate_parasitics -global_routing
write_db $build/global_route.odb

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
