# Timing of the finished level at one corner, with that corner's extracted parasitics and the scan controls
# free as in the flow
set ::clock_tree_built 1
source flow/common.tcl
load_stage final
read_spef $build/final_$corner.spef
set reports $build/reports

utl::redirectFileBegin $reports/route_[lindex [split $corner _] 0].rpt
puts "corner $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3
utl::redirectFileEnd
