# Abstract and timing model of a placed partition at one corner, for the top's floorplan, placement
# and early sign-off
set timing_model 1
source flow/common.tcl
load_stage placed
estimate_parasitics -placement

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
