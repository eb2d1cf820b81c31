# Timing ECO on a routed database with its extracted parasitics (flow/extract.tcl), in rounds.
# ECO_ROUND 1 (the default) edits routed.odb into eco.odb, and round 2 edits eco.odb into eco2.odb
# on that database's own extraction. The antenna diodes of a round's route come after its repair,
# and in run 50 they and the rerouted wires left 15 slew pins over at ss on the nets of three small
# repair buffers (sign-off run 51), which the next round repairs.
set ::clock_tree_built 1
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/common.tcl
source flow/reroute.tcl
source flow/eco_guides.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $eco_round {
  1 { set eco_input routed; set eco_output eco; set previous_drc route_drc }
  2 { set eco_input eco; set eco_output eco2; set previous_drc eco_drc }
  default { error "eco: ECO_ROUND is 1 or 2, not $eco_round" }
}
load_stage $eco_input
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports
set block [ord::get_db_block]
foreach repair_corner $repair_corners {
  read_spef -corner $repair_corner $build/${eco_input}_$repair_corner.spef
}

utl::redirectFileBegin $reports/${eco_output}_before.rpt
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
exec cat $reports/${eco_output}_before.rpt >@ stdout

# Nets that the last detailed route left in violations, from its report. A round 1 that found the
# routed database met removed its report, and the detailed route's stands.
if {![file exists $reports/$previous_drc.rpt]} {
  set previous_drc route_drc
}
lassign [route_report_violations $reports/$previous_drc.rpt] drc_count drc_boxes drc_nets
puts "eco: $drc_count route violations on [dict size $drc_nets] signal nets ($previous_drc.rpt)"

set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $misses == 0 && $drc_count == 0} {
  puts "eco: timing, design rules and routing are met, the $eco_input database stands"
  file delete $reports/${eco_output}_drc.rpt
  file copy -force $build/$eco_input.odb $build/$eco_output.odb
  exit
}

# Places and connections before the repair, to find the nets that it touches
reroute_snapshot

# With no margin the repair met the limits on the extracted wires, and the sign-off of its result
# still found 19 slew pins over at ss (worst 1.564 ns against 1.498 ns, on a net with three antenna
# diodes) and 2 capacitance pins (run 48), since the route moves wires beside the repaired nets
repair_design -slew_margin 10 -cap_margin 10
# Where the settings turn setup repair off (the top, whose misses lie in logic that repair does not
# mend), the round repairs hold only
if {![info exists setup_repair] || $setup_repair} {
  repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
} else {
  repair_timing -hold -hold_margin $hold_margin
}

# Cells within route_spread um of a route violation (5 um unless the settings say otherwise) get a
# site free on each side, so that legalisation spreads the crowd that the router could not clear;
# their nets are routed again
set dbu [$block getDbUnitsPerMicron]
set spread {}
set margin [expr {[info exists route_spread] ? $route_spread : 5.0}]
if {$margin > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set ix0 [expr {[$box xMin] / double($dbu)}]
    set iy0 [expr {[$box yMin] / double($dbu)}]
    set ix1 [expr {[$box xMax] / double($dbu)}]
    set iy1 [expr {[$box yMax] / double($dbu)}]
    foreach drc_box $drc_boxes {
      lassign $drc_box x0 y0 x1 y1
      if {$ix1 > $x0 - $margin && $ix0 < $x1 + $margin && $iy1 > $y0 - $margin && $iy0 < $y1 + $margin} {
        dict set spread [$inst getName] $inst
        break
      }
    }
  }
}
puts "eco: [dict size $spread] cells around the route violations are spread"

# Only new, resized and spread cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::reroute_places $name]
      && [lindex [dict get $::reroute_places $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $spread $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
placement_padding
dict for {name inst} $spread {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are routed again, and those of the route's
# violations as well. A fresh session's incremental global route gave every net new guides, and
# the detailed route then routed the whole partition again: run 39's ECO began at 26,491
# violations and still had 324 after seventeen iterations. So no global route runs here: every net
# keeps the guides that the database holds, and the touched nets get more where their pins left
# them (flow/eco_guides.tcl). The first iteration then left 872 violations after 25 s, and the
# eighth none (run 46).
set touched [reroute_touched $drc_nets]
set added [eco_guides $touched]
puts "eco: $added guides added for [dict size $touched] touched nets"

set eco_iterations [expr {[info exists eco_route_iterations] ? $eco_route_iterations : $route_iterations}]
set route_options [list -output_drc $reports/${eco_output}_drc.rpt -droute_end_iter $eco_iterations -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/${eco_output}_antennas.rpt

# The database is written before the check for open nets, so that a failed stage can be read
write_db $build/$eco_output.odb
reroute_check_open
