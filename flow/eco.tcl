# Timing ECO on the routed database with its extracted parasitics
set ::clock_tree_built 1
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/common.tcl
load_stage routed
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports
set block [ord::get_db_block]
foreach repair_corner $repair_corners {
  read_spef -corner $repair_corner $build/routed.spef
}

utl::redirectFileBegin $reports/eco_before.rpt
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
exec cat $reports/eco_before.rpt >@ stdout

# Nets that the detailed route left in violations, from its last report. A violation line whose
# sources cannot be read stops the stage.
set drc_nets {}
set report [open $reports/route_drc.rpt]
set drc_lines [split [read $report] "\n"]
close $report
set drc_count 0
set drc_boxes {}
foreach line $drc_lines {
  if {[regexp {^\s*violation type:} $line]} {
    incr drc_count
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend drc_boxes [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        # The report drops the escapes that the database keeps before brackets
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
        }
        if {$net eq "NULL"} {
          error "eco: net $name of the route report is not in the database"
        }
        if {![$net isSpecial]} {
          dict set drc_nets $name $net
        }
      } elseif {![regexp {^(inst|obs|pin|bterm|iterm|blockage):} $source]} {
        error "eco: unread violation source '$source'"
      }
    }
  }
}
if {[llength $drc_boxes] != $drc_count} {
  error "eco: $drc_count violations in the route report but [llength $drc_boxes] boxes"
}
puts "eco: $drc_count route violations on [dict size $drc_nets] signal nets"

set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $misses == 0 && $drc_count == 0} {
  puts "eco: timing, design rules and routing are met, the routed database stands"
  file delete $reports/eco_drc.rpt
  file copy -force $build/routed.odb $build/eco.odb
  exit
}

# Connections and places before the repair, to find the nets that it touches
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set wiring {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wiring [$net getName] [connections $net]
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100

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
  if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]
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

# Wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $wiring $name] || [dict get $wiring $name] ne [connections $net])} {
    dict set touched $name $net
  }
}
# The nets of the route's violations are routed again as well
dict for {name net} $drc_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [dict keys $touched]] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The ECO's route starts from the routed database and works only where wires were destroyed, so it
# gets fewer iterations than the level's own (eco_route_iterations in the settings, 20 otherwise)
set eco_iterations [expr {[info exists eco_route_iterations] ? $eco_route_iterations : 20}]
set route_options [list -output_drc $reports/eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/eco_antennas.rpt

write_db $build/eco.odb
