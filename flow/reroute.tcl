# Parasitics and incremental detailed routing for the stages that edit a routed database

# Extraction at one corner with the kit's OpenRCX rules for it (maximum at the slow corner, minimum
# at the fast one, nominal at the typical one) and the cut resistances of the sky130 PDK
# documentation (ohms a cut), read back into timing for that corner. The platform's own rules are
# nominal: on run 27's routed partition they read -0.030 ns at ss where these read -0.42 ns.
proc extract_corner {corner spef {annotate 1}} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  switch -glob $corner {
    ss_* { set model max }
    ff_* { set model min }
    tt_* { set model nom }
    default { error "extract_corner: no extraction rules for corner $corner" }
  }
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $rules.$model.calibre
  write_spef $spef
  if {!$annotate} {
    return
  }
  # Sessions that repair at several corners name them in repair_corners
  if {[info exists ::repair_corners]} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}

# Places and connections before an edit, to find the nets that it touches
proc reroute_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc reroute_snapshot {} {
  set block [ord::get_db_block]
  set ::reroute_places {}
  foreach inst [$block getInsts] {
    dict set ::reroute_places [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::reroute_wiring {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::reroute_wiring [$net getName] [reroute_connections $net]
    }
  }
}

# Nets whose pins changed or moved since the snapshot, with the nets of the dict extra. Their wires
# are destroyed, so that the detailed route makes them again.
proc reroute_touched {{extra {}}} {
  set block [ord::get_db_block]
  set touched $extra
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::reroute_places $name] || [dict get $::reroute_places $name] ne $now} {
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
    if {![$net isSpecial] && (![dict exists $::reroute_wiring $name]
        || [dict get $::reroute_wiring $name] ne [reroute_connections $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# The detailed router routes every net that has guides, over the wires that it already has, so a
# database whose nets all keep their guides is routed whole again (run 27's ECO began with 108,668
# violations, its antenna rounds with 10,983, 2,687 and 489). Only the touched nets keep theirs; the
# others stand as they are routed, and their guides are kept aside, to be given back to a net that a
# later round touches. A touched net without guides would stay open, so that stops.
proc reroute_guides {touched} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched $name]} {
      if {[llength [$net getGuides]] == 0} {
        reroute_restore_guides $net
      }
      if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "reroute: net $name is to be routed again but has no guides"
      }
    } elseif {[llength [$net getGuides]]} {
      set kept {}
      foreach guide [$net getGuides] {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
          [$guide isCongested] [$guide isConnectedToTerm]]
      }
      dict set ::reroute_kept_guides $name $kept
      $net clearGuides
      incr cleared
    }
  }
  puts "reroute: [dict size $touched] nets routed again, guides cleared on $cleared others"
}

# The guides that reroute_guides kept aside for a net, back on it
proc reroute_restore_guides {net} {
  set name [$net getName]
  if {![info exists ::reroute_kept_guides] || ![dict exists $::reroute_kept_guides $name]} {
    return
  }
  foreach kept [dict get $::reroute_kept_guides $name] {
    lassign $kept layer via_layer box congested term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $term
  }
  dict unset ::reroute_kept_guides $name
}

# Violations of a detailed route's report: their count, boxes and the signal nets named in them.
# A line that cannot be read stops the stage.
proc route_report_violations {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set count 0
  set boxes {}
  set nets {}
  foreach line $lines {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          # The report drops the escapes that the database keeps before brackets
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
          }
          if {$net eq "NULL"} {
            error "reroute: net $name of $file is not in the database"
          }
          if {![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        } elseif {![regexp {^(inst|obs|pin|bterm|iterm|blockage):} $source]} {
          error "reroute: unread violation source '$source' in $file"
        }
      }
    }
  }
  if {[llength $boxes] != $count} {
    error "reroute: $count violations in $file but [llength $boxes] boxes"
  }
  return [list $count $boxes $nets]
}

# Run 30's antenna rounds, routed this way, left 674 nets without wires, most likely because the
# router also rips up fixed nets around the ones that it routes and does not route a net without
# guides. Such nets get their guides back and are routed again, up to rounds times;
# reroute_check_open stops the stage on any that are left. This repair has not yet met an open
# net: the one probe that ran it (one net routed on run 27's database) left none.
proc reroute_open {options {rounds 3}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        dict set open [$net getName] $net
      }
    }
    if {![dict size $open]} {
      return
    }
    puts "reroute: [dict size $open] nets without wires are routed again"
    reroute_guides $open
    detailed_route {*}$options
  }
}

# After a route, every signal net with more than one pin has wires
proc reroute_check_open {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "reroute: [llength $open] nets without wires after the route: [lrange $open 0 19]"
  }
}
