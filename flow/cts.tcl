# Clock tree, then setup and hold repair against the propagated clocks
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/common.tcl
load_stage placed
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports
estimate_parasitics -placement

# The top builds its own trunk and partition H-tree, and the tree builder clocks the registers
# from the trunk's centre tap
set clock_nets {}
if {[info exists clock_trunk_step]} {
  source flow/clock_top.tcl
  set clock_nets [list -clk_nets [join $clock_tree_nets " "]]
}

repair_clock_inverters
clock_tree_synthesis {*}$clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels \
  -repair_clock_nets

placement_padding
detailed_placement

# Port delays count from the mean arrival at the registers, which the SDC finds once the clock
# is propagated
set ::clock_tree_built 1
read_flow_constraints
if {[info exists clock_trunk_step]} {
  clock_top_after_tree
}
estimate_parasitics -placement

utl::redirectFileBegin $reports/cts_clock.rpt
report_corners
utl::redirectFileEnd
exec cat $reports/cts_clock.rpt >@ stdout

repair_design
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/cts.odb

utl::redirectFileBegin $reports/cts_summary.rpt
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
exec cat $reports/cts_summary.rpt >@ stdout
