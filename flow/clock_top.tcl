# Core clock structure of the top: a trunk from the south-west pin to the band centre, an H-tree
# to the four partition clock pins, and a tap at the centre from which the tree builder clocks the
# top's registers. Sourced by flow/cts.tcl with the top loaded.

if {![info exists partition_view_dir]} {
  set partition_view_dir build/mac_quad/views
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Inserts a clock buffer at a location in microns that takes over the given loads of a net, and
# returns the new net
proc clock_buffer {name net loads x y {cell ""}} {
  if {$cell eq ""} {
    set cell $::clock_trunk_buffer
  }
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [iterm_name $iterm]]
  }
  set inserted [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]

  # insert_buffer appends a number to both names, which the later steps do not want. The net takes
  # a suffix, since a Verilog module gives instances and nets one name space: with both named
  # alike, Yosys refused the top's final netlist (run 47).
  set buffer [$::block findInst [get_full_name $inserted]]
  if {$buffer eq "NULL"} {
    error "insert_buffer made no instance $name"
  }
  $buffer rename $name
  set output [[$buffer findITerm X] getNet]
  $output rename ${name}_net
  return $output
}

# Inserts one cell, a buffer or an inverter, that takes over the given loads of a net. It is
# built in the database, so the parasitics estimate must be refreshed before insert_buffer can
# work on its nets.
proc clock_repeater {name net loads x y cell} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    } else {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Inverters along a path of points, the first at the given distance from its start, the last at
# its end and the rest no more than clock_trunk_step apart, one more where the parity asks for it.
# An inverter stage at ss takes 0.2 ns against 0.35 to 0.5 ns for a buffer, but its input (38 fF)
# is as much load as 180 um of wire, so where a cell drives two of them they stand close to it.
# The last inverter takes the path's name. Returns its net.
proc clock_chain {name net loads points first parity} {
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set gaps [expr {max(0, int(ceil(($length - $first) / $::clock_trunk_step)))}]
  if {($gaps + 1) % 2 != $parity} {
    incr gaps
  }
  set spacing [expr {$gaps ? ($length - $first) / $gaps : 0.0}]

  for {set k 0} {$k <= $gaps} {incr k} {
    set distance [expr {$first + $k * $spacing}]
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      lassign $start x0 y0
      lassign $end x1 y1
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $segment} break
      set distance [expr {$distance - $segment}]
    }
    set fraction [expr {$segment > 0 ? min(1.0, $distance / $segment) : 0.0}]
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    set cell_name [expr {$k == $gaps ? $name : "${name}_$k"}]
    set net [clock_repeater $cell_name $net $loads $x $y $::clock_repeater]
    set loads [clock_sinks $net]
  }
  return $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Band centre: the die's centre across, the middle of the channel between the SRAM rows up
set upper_row_bottom 1e9
set lower_row_top 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation eq "R0"} {
    set upper_row_bottom [expr {min($upper_row_bottom, [$box yMin] / double($dbu))}]
  } else {
    set lower_row_top [expr {max($lower_row_top, [$box yMax] / double($dbu))}]
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {($upper_row_bottom + $lower_row_top) / 2.0}]

# Clock gate cloning: a gate with more registers than clock_gate_clone_size, or with registers
# spread over more than clock_gate_clone_span um (half the perimeter of their box), is split into
# copies with the same inputs, one for each group of registers that bisection by location gives,
# each placed at its group's centre. The write-back gates hold 128 registers spread along the SRAM band,
# and the trees below them arrived 0.6 to 0.8 ns after the register tree (run 43), so that the
# latest register was 6.078 ns from the pin against the 6.0 ns limit. A copy drives its group
# through one buffer and is clocked from the register tree like a register. By count alone, a
# gate of 16 factor registers spread across the diagonal unit drove them at 1.51 ns of slew
# against 1.5 ns.
set clock_net [[$block findBTerm core_clk] getNet]

proc bisect_sinks {sinks size span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set located {}
  foreach iterm $sinks {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend located [list $iterm $x $y]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $span_x + $span_y <= $span} {
    return [list $sinks]
  }
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lmap entry [lsort -real -index $index $located] {lindex $entry 0}]
  # Halves in multiples of the group size where the count allows, so that groups stay full
  set groups [expr {int(ceil([llength $sinks] / double($size)))}]
  set half [expr {int($groups / 2) * $size}]
  if {$half == 0 || $half >= [llength $sinks]} {
    set half [expr {[llength $sinks] / 2}]
  }
  concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect_sinks [lrange $sorted $half end] $size $span]
}

proc centre_of {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

set clone_count 0
set cloned_gates 0
if {[info exists clock_gate_clone_size]} {
  set gates {}
  foreach iterm [$clock_net getITerms] {
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set groups [bisect_sinks [clock_sinks $gated] $clock_gate_clone_size $clock_gate_clone_span]
    if {[llength $groups] < 2} continue
    incr cloned_gates
    set master [$gate getMaster]
    set name [$gate getName]
    set number 0
    foreach group $groups {
      lassign [centre_of $group] x y
      if {$number == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master ${name}_clone$number]
        foreach iterm [$gate getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} continue
          [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $block ${name}_clone${number}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr clone_count
      }
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      incr number
    }
  }
  global_connect
  # The nets made here are new to the parasitics estimate, which insert_buffer then refuses
  estimate_parasitics -placement
  puts "clock gates: $cloned_gates gates over $clock_gate_clone_size registers or $clock_gate_clone_span um, $clone_count copies added"
}

# A buffer at the centre of each gate's registers drives them, because a gate's output stage
# drives 16 registers over 400 um at up to 0.46 ns of slew at tt, against 0.15 ns
set gate_buffers 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $gated]
  lassign [centre_of $sinks] x y
  clock_buffer clock_gate_$gate_buffers $gated $sinks $x $y $clock_gate_buffer
  incr gate_buffers
}
puts "clock gates: $gate_buffers buffers below gates"

# Sinks by kind
set partition_pins {}
set partition_instances {}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "mac_quad"} {
    lappend partition_pins $iterm
    lappend partition_instances [[$iterm getInst] getName]
  } elseif {[string match sky130_sram_* [$master getName]]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "core clock sinks: [llength $partition_pins] partition pins, [llength $sram_pins] SRAM pins, [llength $register_pins] registers and gates"

# Centre taps on the port net until the trunk is built after the tree: one for the tree builder,
# one for the SRAMs and the partition root. The tree builder skips a net that a clock buffer
# drives, so its tap is a plain buffer.
set tree_net [clock_repeater clock_tree_root $clock_net $register_pins $centre_x [expr {$centre_y - 10}] $clock_tap_buffer]
set sram_net [clock_repeater clock_sram_root $clock_net $sram_pins $centre_x [expr {$centre_y + 10}] $clock_trunk_buffer]
clock_repeater clock_partition_root $clock_net $partition_pins [expr {$centre_x + 10}] $centre_y $clock_trunk_buffer

# Trunk start in the west corridor beside the port, and the partitions by arm
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y [expr {[$port_box yMin] / double($dbu)}]
set corridor_x [expr {[$die xMin] / double($dbu) + $clock_trunk_corridor}]
set north {}
set south {}
foreach iterm $partition_pins {
  lassign [iterm_location $iterm] x y
  if {$y > $centre_y} {
    lappend north $iterm
  } else {
    lappend south $iterm
  }
}
global_connect
estimate_parasitics -placement

# The tree builder gets the tap net, the larger nets behind clock gates and the ring clock. A gate
# drives a small group through its buffer, since a tree below it would clock that group a few
# buffers late.
set clock_tree_nets [list [$tree_net getName]]
foreach iterm $register_pins {
  set master [[$iterm getInst] getMaster]
  if {[string match *dlclkp* [$master getName]]} {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {[llength [clock_sinks $gated]] > $clock_gate_direct_sinks} {
      lappend clock_tree_nets [$gated getName]
    }
  }
}
# The ring clock's small tree starts at a buffer beside its pin, since the pin's driver cannot
# carry the wire to the ring node
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu}]
set ring_y [expr {[$ring_box yMin] / double($dbu) - $clock_trunk_corridor}]
set ring_tree_net [clock_buffer clock_ring_root $ring_net [clock_sinks $ring_net] $ring_x $ring_y $clock_tap_buffer]
lappend clock_tree_nets [$ring_tree_net getName]

# The tree builder stops its H-tree once a branch would drive fewer than this many clusters, and
# limits its clusters to the same count. At its default of 15, a last-level branch of the register
# tree drove 13 leaf buffers over 1,172 um at 0.49 ns of slew at tt. The limit is lifted again
# once the tree is built.
set_max_fanout $clock_max_fanout [current_design]
set_cts_config -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter
if {[info exists clock_cluster_levels]} {
  set_cts_config -sink_clustering_levels $clock_cluster_levels
}

# After the tree: the trunk and the partition H-tree go in, SRAM clock pins take their clock from
# the register tree next to the registers that capture their data, and the tree builder's heavy
# branches are copied. Late gates take their clock one level up, every group of sinks that shares
# a driver is delayed to near the latest group, and the partition branch is padded until the
# partitions' registers meet the top's mean arrival.
proc clock_latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Registers, SRAMs and partitions end the tree; buffers and gates pass it on. The tree builder's
# dummy loads have no output net and play no part.
proc clock_role {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
    return sink
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return none
  }
  return stage
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    switch [clock_role $inst] {
      sink { lappend sinks $iterm }
      stage { lappend sinks {*}[tree_sinks [[$inst getFirstOutput] getNet]] }
    }
  }
  return $sinks
}

# The tree builder leaves a few sinks on nets that also drive its own buffers. Each such set of
# sinks gets a buffer, so that it can be delayed without delaying the buffers beside it.
proc split_mixed_nets {net} {
  set sinks {}
  set stages {}
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    switch [clock_role $inst] {
      sink { lappend sinks $iterm }
      stage {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
          lappend stages [[$inst getFirstOutput] getNet]
        }
      }
    }
  }
  foreach stage $stages {
    split_mixed_nets $stage
  }
  if {[llength $sinks] && [llength $stages]} {
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      lassign [iterm_location $iterm] sink_x sink_y
      set x [expr {$x + $sink_x / [llength $sinks]}]
      set y [expr {$y + $sink_y / [llength $sinks]}]
    }
    set name clock_split_[incr ::clock_split_count]
    clock_buffer $name $net $sinks $x $y $::clock_split_buffer
    puts [format "%s drives %d sinks split from %s" $name [llength $sinks] [$net getName]]
  }
}

# Groups delayed as one: a gate with everything below it, or a buffer that drives only sinks.
# Each is a list of the pin where a delay goes in and the sinks behind it.
proc delay_groups {net} {
  set groups {}
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if {[clock_role $inst] ne "stage"} continue
    set output [[$inst getFirstOutput] getNet]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set sinks [tree_sinks $output]
      if {[llength $sinks]} {
        lappend groups [list $iterm $sinks]
      }
      continue
    }
    set stages 0
    foreach load [clock_sinks $output] {
      if {[clock_role [$load getInst]] eq "stage"} {
        incr stages
      }
    }
    if {$stages} {
      lappend groups {*}[delay_groups $output]
    } else {
      lappend groups [list $iterm [tree_sinks $output]]
    }
  }
  return $groups
}

proc mean_latency {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [clock_latency [iterm_name $iterm]]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc clock_top_after_tree {} {
  set block $::block
  set_max_fanout 1000000 [current_design]

  # The tree builder left the clock pins of two clock gates on no net (run 71: one of the diagonal
  # unit's row gates and a copy of a write-back gate, both on the register tap; none was open
  # after repair_clock_inverters and both after clock_tree_synthesis, run 74), so that four
  # registers took no clock and the final netlist failed the bench. Each such pin takes its clock
  # from the register leaf buffer nearest to it, and a pin still open stops the stage.
  set register_leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        lappend register_leaves $inst
        break
      }
    }
  }
  foreach iterm $::register_pins {
    if {[$iterm getNet] ne "NULL"} continue
    lassign [iterm_location $iterm] x y
    set best ""
    set best_distance 1e12
    foreach leaf $register_leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x / $::dbu - $x) + abs($leaf_y / $::dbu - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock_top: [iterm_name $iterm] is on no net after the tree, and no register leaf is left"
    }
    $iterm connect [[$best findITerm X] getNet]
    puts [format "%s was on no net after the tree: now on %s, %.0f um away" \
      [iterm_name $iterm] [$best getName] $best_distance]
  }
  set open {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend open [iterm_name $iterm]
    }
  }
  if {[llength $open]} {
    error "clock_top: [llength $open] clock pins on no net after the tree: [lrange $open 0 9]"
  }

  # Trunk and partition H-tree, built only now because repair_clock_inverters moves every inverter
  # beside its load, which put the first ones 510 um from their drivers. The trunk runs north
  # along the west corridor and east along the middle channel to the taps at the band centre. The
  # partition root's arms start beside it, and each arm has an odd number of inverters to each pin.
  set port_loads [clock_sinks $::clock_net]
  set port_net [clock_buffer clock_port $::clock_net $port_loads $::corridor_x $::port_y]
  clock_chain clock_trunk $port_net $port_loads \
    [list [list $::corridor_x $::port_y] [list $::corridor_x $::centre_y] [list $::centre_x $::centre_y]] \
    $::clock_branch_offset 0
  set partition_net [[[$block findInst clock_partition_root] findITerm X] getNet]
  foreach {arm pins} [list north $::north south $::south] {
    lassign [iterm_location [lindex $pins 0]] x arm_y
    set arm_y [expr {$arm_y > $::centre_y ? $arm_y - $::clock_arm_offset : $arm_y + $::clock_arm_offset}]
    set arm_net [clock_chain clock_partition_$arm $partition_net $pins \
      [list [list $::centre_x $::centre_y] [list $::centre_x $arm_y]] 0 1]
    foreach iterm $pins {
      lassign [iterm_location $iterm] x
      set instance [[$iterm getInst] getName]
      clock_chain clock_$instance $arm_net [list $iterm] [list [list $::centre_x $arm_y] [list $x $arm_y]] \
        $::clock_branch_offset 1
    }
  }

  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [string match *gated_clk [$inst getName]] || [string match *ring_clk [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        lappend leaves $inst
        break
      }
    }
  }

  set sram_moves {}
  set sram_root [$block findInst clock_sram_root]
  set sram_net [[$sram_root findITerm X] getNet]
  foreach iterm [clock_sinks $sram_net] {
    lassign [iterm_location $iterm] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x / $::dbu - $x) + abs($leaf_y / $::dbu - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set branch [[[$best findITerm A] getNet] getFirstOutput]
    set driver [$branch getInst]
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    lappend sram_moves $iterm [expr {$driver_x / $::dbu}] [expr {$driver_y / $::dbu}] $x $y
    puts [format "%s from %s above %s, %.0f um away" [iterm_name $iterm] [$driver getName] [$best getName] $best_distance]
  }
  [$sram_root findITerm A] disconnect
  odb::dbInst_destroy $sram_root
  odb::dbNet_destroy $sram_net

  # Each SRAM clock pin takes its clock one level above the nearest leaf buffer, through inverters
  # to a buffer beside the pin, which keeps it within a buffer delay of the registers. The read
  # ports face the partitions, up to 755 um from the nearest register, and a leaf net carried to
  # the pin reached 0.32 ns of slew at tt.
  set number 0
  foreach {iterm driver_x driver_y x y} $sram_moves {
    set net [clock_chain clock_sram_$number [$iterm getNet] [list $iterm] \
      [list [list $driver_x $driver_y] [list $x $y]] 0 0]
    clock_repeater clock_sram_pin_$number $net [list $iterm] $x $y $::clock_sram_buffer
    incr number
  }
  estimate_parasitics -placement

  set tree_net [[[$block findInst clock_tree_root] findITerm X] getNet]
  set ::clock_split_count 0
  split_mixed_nets $tree_net

  # The tree builder leaves branch nets that drive up to eight buffers over 500 um, or a few over
  # 1,200 um where registers are sparse, at up to 0.4 ns of slew at tt. Each such branch buffer is
  # copied, and the copy, halfway towards the farther half of the loads, drives that half. A buffer
  # with one far load moves halfway towards it. Again until every branch meets clock_branch_slew
  # at ss, moving each buffer once at most. A buffer between the driver and each half gave the
  # same slews, but cost a buffer delay in every round, 0.9 ns in all. The taps are not copied, so
  # the tree builder's roots are copied beside themselves, in the first three rounds only: copied
  # halfway in every round, they put 19 loads and 0.42 ns of slew at tt on the register tap.
  set copies 0
  set moved {}
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set nets {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {!([string match clkbuf_* $name] || [string match clock_copy_* $name])
          || [string match clkbuf_leaf_* $name]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set source [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      set root [expr {![string match clkbuf_* [$source getName]] && ![string match clock_copy_* [$source getName]]}]
      set loads {}
      set worst 0.0
      foreach iterm [clock_sinks [$output getNet]] {
        if {[clock_role [$iterm getInst]] eq "none"} continue
        lappend loads $iterm
        set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
      }
      if {$worst > $::clock_branch_slew && !($root && ($round > 2 || [llength $loads] == 1))
          && !([llength $loads] == 1 && $name in $moved)} {
        lappend nets $inst $loads $root
      }
    }
    if {![llength $nets]} break
    foreach {inst loads root} $nets {
      lassign [$inst getLocation] driver_x driver_y
      set driver_x [expr {$driver_x / $::dbu}]
      set driver_y [expr {$driver_y / $::dbu}]
      if {[llength $loads] == 1} {
        lassign [iterm_location [lindex $loads 0]] x y
        $inst setLocation [expr {round(($driver_x + $x) / 2.0 * $::dbu)}] [expr {round(($driver_y + $y) / 2.0 * $::dbu)}]
        lappend moved [$inst getName]
        continue
      }
      set far [lindex [bisect_sinks $loads [expr {([llength $loads] + 1) / 2}] 1e9] 1]
      lassign [centre_of $far] x y
      set share [expr {$root ? 0.0 : 0.5}]
      clock_repeater clock_copy_$copies [[$inst findITerm A] getNet] $far \
        [expr {$driver_x + $share * ($x - $driver_x)}] [expr {$driver_y + $share * ($y - $driver_y)}] \
        [[$inst getMaster] getName]
      incr copies
    }
    puts [format "branch round %d: %d branch buffers over %.3f ns copied or moved" \
      $round [expr {[llength $nets] / 3}] $::clock_branch_slew]
  }
  global_connect

  # A gate whose tree arrives well after the registers takes its clock from the input of the
  # leaf buffer that drives it. The write-back gates' trees of 128 registers are three buffers
  # deep, and the leaves of the gates' own tree drive wires of up to 640 um.
  estimate_parasitics -placement
  set register_mean [mean_latency [tree_sinks [[[$block findInst clkbuf_regs_0_] findITerm X] getNet]]]
  set late_gates {}
  foreach group [delay_groups $tree_net] {
    lassign $group root sinks
    if {[[$root getMTerm] getName] ne "CLK"} continue
    set mean [mean_latency $sinks]
    if {$mean >= $register_mean + $::clock_gate_hoist} {
      lappend late_gates $root $mean
    }
  }
  foreach {root mean} $late_gates {
    set leaf [[[$root getNet] getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set upper [[$leaf findITerm A] getNet]
    set lower [$root getNet]
    $root disconnect
    $root connect $upper
    puts [format "%s from %s to %s, its tree %.3f ns against registers %.3f ns" \
      [iterm_name $root] [$leaf getName] [$upper getName] $mean $register_mean]

    # A leaf left with only dummy loads goes
    set loads 0
    foreach iterm [clock_sinks $lower] {
      if {[clock_role [$iterm getInst]] ne "none"} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [clock_sinks $lower] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $lower
    }
  }

  # Delay every group to within clock_delay_window of the latest one. The tree builder balances
  # neither the gates' trees against the register tree nor its leaves against each other: a leaf
  # of 3 registers came 0.5 ns before one of 40, and a gate's tree of 128 registers 0.5 ns after
  # one of 28. The window keeps the mean arrival, from which the port budgets and the reset pins'
  # bound count, near where it was.
  for {set round 0} {$round < $::clock_delay_rounds} {incr round} {
    estimate_parasitics -placement
    set groups [delay_groups $tree_net]
    set means {}
    foreach group $groups {
      lappend means [mean_latency [lindex $group 1]]
    }
    if {$round == 0} {
      set latest_group [tcl::mathfunc::max {*}$means]
      set target [expr {$latest_group - $::clock_delay_window}]
    }
    set inserted 0
    foreach group $groups mean $means {
      set best_cell ""
      set best_error [expr {$target - $mean}]
      foreach {cell delay} $::clock_delay_cells {
        set error [expr {abs($target - $mean - $delay)}]
        if {$error < $best_error - $::clock_delay_gain && $mean + $delay < $latest_group} {
          set best_cell $cell
          set best_error $error
        }
      }
      if {$best_cell eq ""} continue
      set root [lindex $group 0]
      lassign [iterm_location $root] x y
      clock_buffer clock_delay_${round}_$inserted [$root getNet] [list $root] $x $y $best_cell
      incr inserted
    }
    puts [format "delay round %d: %d groups, means %.3f to %.3f ns against %.3f ns, %d delays added" \
      $round [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $inserted]
    if {!$inserted} break
  }

  # Mean register arrival at the slow corner against each partition pin's arrival plus the
  # middle of the partition's own insertion delay
  estimate_parasitics -placement
  set register_mean [mean_latency [tree_sinks $tree_net]]

  # The partition's insertion delay is the min and max_clock_tree_path of its timing view
  set file [open $::partition_view_dir/mac_quad_$::corner.lib]
  set view [read $file]
  close $file
  set insertion {}
  foreach path {min max} {
    set values {}
    set pattern [string map [list PATH $path] {PATH_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    foreach {match rise fall} [regexp -all -inline $pattern $view] {
      lappend values $rise
    }
    if {![llength $values]} {
      error "the partition's timing view gives no $path clock insertion delay"
    }
    lappend insertion [tcl::mathfunc::max {*}$values]
  }
  lassign $insertion insertion_min insertion_max
  if {$insertion_max <= 0} {
    error "the partition's timing view gives no clock insertion delay"
  }
  set insertion [expr {($insertion_min + $insertion_max) / 2.0}]
  puts [format "partition insertion delay %.3f to %.3f ns" $insertion_min $insertion_max]
  for {set round 0} {$round < 8} {incr round} {
    set latest 0.0
    foreach instance $::partition_instances {
      set latest [expr {max($latest, [clock_latency $instance/core_clk])}]
    }
    set partition_mean [expr {$latest + $insertion}]
    puts [format "round %d: top registers %.3f ns, partition registers about %.3f ns" $round $register_mean $partition_mean]
    set difference [expr {$register_mean - $partition_mean}]
    if {abs($difference) < $::clock_balance_tolerance} break
    if {$difference > 0} {
      set root [$block findInst clock_partition_root]
    } else {
      set root [$block findInst clock_tree_root]
    }
    set input [[$root findITerm A] getNet]
    lassign [$root getLocation] x y
    clock_buffer clock_balance_$round $input [list [$root findITerm A]] [expr {$x / $::dbu}] [expr {$y / $::dbu + 5}]
    estimate_parasitics -placement
    if {$difference < 0} {
      set register_mean [expr {$register_mean + [clock_latency clock_tree_root/A] - [clock_latency clock_balance_$round/A]}]
    }
  }

  # The tree builder moves the ring clock's root buffer to the root of the tree that it builds
  # below it, beside the ring registers: 2.2 mm from the pin on run 43's placement, so that the pin
  # drove 0.67 ns of slew against the 0.35 ns clock limit. The buffer goes back beside the pin, and
  # a trunk of inverters runs south along the west corridor and east along the middle channel to
  # the tree's root.
  set ring_root [$block findInst clock_ring_root]
  set ring_net [[$ring_root findITerm X] getNet]
  set ring_loads [clock_sinks $ring_net]
  lassign [centre_of $ring_loads] target_x target_y
  $ring_root setLocation [expr {round($::ring_x * $::dbu)}] [expr {round($::ring_y * $::dbu)}]
  clock_chain clock_ring_trunk $ring_net $ring_loads \
    [list [list $::ring_x $::ring_y] [list $::ring_x $target_y] [list $target_x $target_y]] $::clock_branch_offset 0
  puts [format "ring clock: root beside its pin at (%.1f, %.1f), trunk to (%.1f, %.1f)" \
    $::ring_x $::ring_y $target_x $target_y]

  # The new cells are legalized before repair, so that hold is repaired on their final places
  detailed_placement

  # Port delays and the reset pins' bound count from the mean arrival, which the padding moved
  read_flow_constraints
}
