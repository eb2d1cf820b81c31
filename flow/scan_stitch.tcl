# Scan chains stitched by location after global placement. Each clock domain's flops follow one
# serpentine through the core and are cut into that domain's chains, so no chain changes clock and
# none needs a lockup latch. A synchronizer's first stage is always followed by its second stage.

set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from a net, and drop the tie cell that drove it in the RTL
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm connect $net

  # The RTL ties scan outputs low, and synthesis may have buffered the tie. Remove the whole chain
  # back to the tie cell, or the netlist writer leaves the port with two drivers.
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set output [lindex [$old getITerms] 0]
    set driver [$output getInst]
    if {![string match *conb* [[$driver getMaster] getName]] && ![is_buffer $driver]} break
    set next NULL
    set shared 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set next $other
      } elseif {$iterm ne $output && $other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
        set shared 1
      }
    }
    # A tie cell whose other output still drives something stays; only its low net goes
    $output disconnect
    odb::dbNet_destroy $old
    if {$shared} break
    odb::dbInst_destroy $driver
    set old $next
  }
}

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} [[$inst getMaster] getName]
}

# The pin or port that drives a net, through buffers and inverters
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Flop data pins that a net reaches, through buffers and inverters
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[data_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    }
  }
  return $loads
}

# Flops by clock domain
set domain_of [dict create]
foreach {clock chains} $scan_domains {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      dict set domain_of $inst $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
    error "scan flop [$inst getName] is in no scan domain"
  }
}

# Flops that register a chain between a scan port and a partition keep that chain in shift
set passing {}
set enables {}
dict for {inst clock} $domain_of {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {[string match *dbBTerm* $driver] && [string match scan_in* [$driver getName]]
      || [string match *dbITerm* $driver] && [[[$driver getInst] getMaster] isBlock]
         && [string match scan_out* [[$driver getMTerm] getName]]} {
    lappend enables [$inst findITerm SCE]
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
    lappend passing $inst
  }
}
foreach inst $passing {
  dict unset domain_of $inst
}
puts "[llength $passing] flops register partition chains"

# Synchronizer pairs: a flop fed by another domain or a tie cell, and the one flop it feeds
set second_stage [dict create]
dict for {inst clock} $domain_of {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {![string match *dbITerm* $driver]} continue
  set source [$driver getInst]
  set crossing [expr {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock}]
  if {!$crossing && ![string match *conb* [[$source getMaster] getName]]} continue
  set loads [data_loads [output_net $inst Q]]
  if {[llength $loads] == 1 && [dict exists $domain_of [lindex $loads 0]]} {
    dict set second_stage $inst [lindex $loads 0]
  }
}
set followers [dict values $second_stage]
puts "[dict size $second_stage] synchronizer first stages kept ahead of their second stage"

set core [$block getCoreArea]
set chain_report {}
foreach {clock chains} $scan_domains {
  # Units in serpentine order through bands of rows
  set units {}
  dict for {inst domain} $domain_of {
    if {$domain ne $clock || $inst in $followers} continue
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit [dict get $second_stage $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $unit]
  }
  set count [llength $units]
  set spacing [expr {sqrt([$core dx] * double([$core dy]) / max($count, 1))}]
  set band [expr {max(1, round(2 * $spacing / 2720.0)) * 2720}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {($y - [$core yMin]) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $unit 2]]
  }
  set flops {}
  foreach unit [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend flops {*}[lindex $unit 2]
  }

  # Equal lengths, never splitting a pair
  set total [llength $flops]
  set start 0
  foreach chain $chains {
    set end [expr {$start + ($total - $start) / ([llength $chains] - [lsearch $chains $chain]) - 1}]
    if {[lindex $flops $end] in [dict keys $second_stage]} {
      incr end
    }
    set members [lrange $flops $start $end]
    set start [expr {$end + 1}]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $members {
      lappend enables [$inst findITerm SCE]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    drive_port scan_out\[$chain\] $previous
    lappend chain_report [format "%-3d %-9s %6d  %s .. %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

# Scan enable tree, built over the flops in chain order so that each buffer drives a compact group.
# Repair would otherwise string buffers along the whole net one after another.
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

set tree_fanout 24
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set loads $enables
set level 0
while {[llength $loads] > $tree_fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $tree_fanout} {
    set group [lrange $loads $first [expr {$first + $tree_fanout - 1}]]
    set name scan_en_tree_${level}_[expr {$first / $tree_fanout}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach load $group {
      $load connect $net
    }
    $buffer setLocation {*}[centroid $group]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach load $loads {
  $load connect [port_net scan_en]
}
global_connect
puts "scan enable tree of $level levels over [llength $enables] flops"

# Partition chains are wired in the RTL; only the enable is checked here
foreach {name chains} $scan_partitions {
  set iterm [[$block findInst $name] findITerm scan_en]
  if {[$iterm getNet] ne [port_net scan_en]} {
    error "$name/scan_en is not on scan_en"
  }
  foreach chain $chains {
    lappend chain_report [format "%-3d %-9s %6s  %s" $chain partition - $name]
  }
}

set file [open $build/reports/scan_chains.rpt w]
puts $file "chain domain   flops  first .. last"
puts $file [join [lsort -integer -index 0 $chain_report] \n]
close $file
