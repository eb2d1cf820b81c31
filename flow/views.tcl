# Abstract and timing model of the partition at one corner, from the routed database and its
# extracted parasitics
set timing_model 1
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
if {$view_stage eq "final"} {
  set ::clock_tree_built 1
}
source flow/common.tcl
load_stage $view_stage

# CI's early run of the top takes the views of the placed partition, with estimated wires and an
# ideal clock
if {$view_stage eq "final"} {
  read_spef $build/final_$corner.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib

# The abstract carries no antenna data, so nets from the top into it would pass check_antennas
# unprotected. Each input pin gets a gate area for the top's antenna repair to work on.
write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
set file [open $build/views/$top.lef]
set lef [read $file]
close $file
set file [open $build/views/$top.lef w]
puts -nonewline $file [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;"]
close $file
