# Parasitics and rerouting for the stages that edit a routed database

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
