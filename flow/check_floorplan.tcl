# Holds the placed database to the floorplan and scan targets of the level's settings
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings/$level.synth.tcl
source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings/$level.tcl"}]

read_db $build/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name failed detail} {
  puts [format "%-4s %-13s %s" [expr {$failed ? "FAIL" : "ok"}] $name $detail]
  if {$failed} {
    incr ::failures
  }
}

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# Utilization of the core beside the macros by cells and taps
set core [$block getCoreArea]
set cells 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set utilization [expr {100.0 * $cells / ([$core dx] * double([$core dy]) - $macro_area)}]
lassign $utilization_range low high
result utilization [expr {$utilization < $low || $utilization > $high}] \
  [format "%.1f%% of the core beside the macros, plan %s to %s%%" $utilization $low $high]

# Macros by master, name, orientation and place
set macro_count 0
foreach {master name orientation x y} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $name [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result macro 1 "[llength $found] instances of $master match $name"
    continue
  }
  set inst [lindex $found 0]
  lassign [$inst getLocation] at_x at_y
  set wrong [expr {[$inst getOrient] ne $orientation || abs($at_x - $x * $dbu) > 1 || abs($at_y - $y * $dbu) > 1 || ![$inst isFixed]}]
  result macro $wrong "[$inst getName] [$inst getOrient] at [um $at_x] [um $at_y], plan $orientation at $x $y"
  incr macro_count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count -1
  }
}
result macros [expr {$macro_count != 0}] "[expr {[llength $macros] / 5}] macros in the plan, [expr {[llength $macros] / 5 - $macro_count}] placed"

# Halos around macros and soft blockages over the channels
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft $corners
  } else {
    lappend hard $corners
  }
}
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set covered 0
  foreach corners $hard {
    lassign $corners x0 y0 x1 y1
    if {$x0 <= [$box xMin] - $margin && $y0 <= [$box yMin] - $margin && $x1 >= [$box xMax] + $margin && $y1 >= [$box yMax] + $margin} {
      set covered 1
    }
  }
  result halo [expr {!$covered}] "[$inst getName] with a $halo um halo"
}
foreach region $soft_blockages {
  set wanted [lmap value $region {expr {round($value * $dbu)}}]
  set found 0
  foreach corners $soft {
    if {[lmap a $corners b $wanted {expr {abs($a - $b) <= 1}}] eq {1 1 1 1}} {
      set found 1
    }
  }
  result soft_blockage [expr {!$found}] "over $region"
}

# Pin sides and fixed pins
set die [$block getDieArea]
proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
proc side_of {x0 y0 x1 y1} {
  set die [$::block getDieArea]
  if {$y0 <= [$die yMin]} { return bottom }
  if {$y1 >= [$die yMax]} { return top }
  if {$x0 <= [$die xMin]} { return left }
  if {$x1 >= [$die xMax]} { return right }
  return inside
}
set assigned {}
foreach entry $fixed_pins {
  lassign $entry name side fraction
  lassign [pin_box [$block findBTerm $name]] x0 y0 x1 y1
  set along [expr {$side in {left right} ? ($y0 + $y1) / 2.0 / [$die dy] : ($x0 + $x1) / 2.0 / [$die dx]}]
  set found [side_of $x0 $y0 $x1 $y1]
  result fixed_pin [expr {$found ne $side || abs($along - $fraction) > 0.01}] \
    [format "%s on %s at %.3f of the edge, plan %s at %s" $name $found $along $side $fraction]
  lappend assigned $name
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $assigned} continue
  set entry {}
  foreach candidate $pin_sides {
    foreach pattern [lindex $candidate 3] {
      if {$entry eq {} && [string match $pattern $name]} {
        set entry $candidate
      }
    }
  }
  lassign $entry side from to
  lassign [pin_box $bterm] x0 y0 x1 y1
  set along [expr {$side in {left right} ? ($y0 + $y1) / 2.0 / [$die dy] : ($x0 + $x1) / 2.0 / [$die dx]}]
  if {$entry eq {} || [side_of $x0 $y0 $x1 $y1] ne $side || $along < $from || $along > $to} {
    lappend misplaced "$name on [side_of $x0 $y0 $x1 $y1]"
  }
  incr checked
}
result pin_sides [llength $misplaced] "$checked pins, [llength $misplaced] off their side or range [lrange $misplaced 0 4]"

# Routing layers of pins, supply pins and the router's limits
set tech [ord::get_db_tech]
lassign $routing_layers bottom_layer top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set wrong {}
foreach bterm [$block getBTerms] {
  set layer [lindex [pin_box $bterm] 4]
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {[$bterm getSigType] in {POWER GROUND} ? $layer ne $power_pin_layer : ($level < $bottom_level || $level > $top_level)} {
    lappend wrong "[$bterm getName] on $layer"
  }
}
result pin_layers [llength $wrong] "signal pins on $bottom_layer to $top_layer, supply pins on $power_pin_layer [lrange $wrong 0 4]"
result routing_layers [expr {[$block getMinRoutingLayer] != $bottom_level || [$block getMaxRoutingLayer] != $top_level}] \
  "router limits [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

# Scan chains, traced from each scan_in port to its scan_out port
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sky130_fd_sc_hd__(clk)?buf_} [[$inst getMaster] getName]]} {
      lappend loads {*}[next_loads [[$inst findITerm X] getNet]]
    } elseif {$pin eq "SCD" || [string match scan_in* $pin]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}
set planned [concat {*}[dict values $scan_domains] {*}[dict values $scan_partitions]]
set traced 0
set flops_on_chains 0
foreach chain [lsort -integer $planned] {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= 100000} {
    set loads [next_loads $net]
    set next {}
    set ports {}
    foreach load $loads {
      if {[string match *dbBTerm* $load]} {
        lappend ports [$load getName]
      } else {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      set end [expr {[llength $ports] ? [lindex $ports 0] : "[llength $next] scan loads"}]
      break
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set net [[$inst findITerm [string map {scan_in scan_out} [[$iterm getMTerm] getName]]] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
      incr length
    }
  }
  set wrong [expr {$end ne "scan_out\[$chain\]"}]
  if {!$wrong} {
    incr traced
    incr flops_on_chains $length
  }
  result scan_chain $wrong "scan_in\[$chain\] through $length flops to $end"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result scan_chains [expr {$traced != [llength $planned] || $flops_on_chains != $scan_flops}] \
  "$traced of [llength $planned] chains, $flops_on_chains of $scan_flops scan flops on them"

if {$failures} {
  error "$failures floorplan or scan checks failed"
}
