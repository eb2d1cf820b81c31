# Placement guides for the units of a level. A guide holds the registers whose names begin with one
# of its prefixes, their fan-in logic, the logic fed only by them, and the registers and clock gates
# that load only them. Global placement keeps each group inside its region and every other cell
# outside, so the regions must leave room for the rest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  regexp {__(sdf|df|edf)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  regexp {__s?dlclkp} [[$inst getMaster] getName]
}

# Drivers of a cell's inputs. With a broadcast limit, nets with more loads than that are left out.
proc drivers {inst {broadcast 0}} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$broadcast && [llength [$net getITerms]] > $broadcast + 1} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
  }
  return $found
}

proc loads {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend found [$other getInst]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
  }
  return $found
}

# Fan-in logic of a set of registers, up to the registers, macros and ports before it
proc cone {seeds} {
  set found [dict create]
  set queue $seeds
  for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach driver [drivers [lindex $queue $next]] {
      if {$driver eq "port" || [dict exists $found $driver] || [is_register $driver]} continue
      if {[[$driver getMaster] getType] ne "CORE"} continue
      dict set found $driver 1
      lappend queue $driver
    }
  }
  return [dict keys $found]
}

# Registers of each guide and their cones; a cell in the cones of two guides is shared
set registers [lmap inst [$block getInsts] {expr {[is_register $inst] ? $inst : [continue]}}]
set guides_of [dict create]
foreach {guide box prefixes} $guides {
  set seeds {}
  foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend seeds $inst
        break
      }
    }
  }
  if {![llength $seeds]} {
    error "guide $guide: no register begins with $prefixes"
  }
  foreach inst [concat $seeds [cone $seeds]] {
    dict lappend guides_of $inst $guide
  }
}
set guide_of [dict create]
dict for {inst found} $guides_of {
  if {[llength [lsort -unique $found]] == 1} {
    dict set guide_of $inst [lindex $found 0]
  }
}

# Logic fed only by one guide, and registers and clock gates (with their cones) that load only one.
# A select or enable that reaches more than 16 cells is not counted, so that a unit's own selects
# and first reduction steps stay with it.
set candidates [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE" && ![dict exists $guide_of $inst] ? $inst : [continue]}
}]
set changed 1
while {$changed} {
  set changed 0
  set remaining {}
  foreach inst $candidates {
    if {[dict exists $guide_of $inst]} continue
    set by_loads [expr {[is_register $inst] || [is_clock_gate $inst]}]
    set found {}
    set open {}
    foreach other [expr {$by_loads ? [loads $inst] : [drivers $inst 16]}] {
      if {[dict exists $guide_of $other]} {
        lappend found [dict get $guide_of $other]
      } else {
        lappend open $other
      }
    }
    set found [lsort -unique $found]

    # A register's unplaced loads may only be its own feedback logic
    if {[llength $found] == 1 && [llength $open] && $by_loads} {
      set own [dict create]
      foreach driver [cone [list $inst]] {
        dict set own $driver 1
      }
      foreach other $open {
        if {![dict exists $own $other]} {
          set found {}
          break
        }
      }
    } elseif {[llength $open]} {
      set found {}
    }
    if {[llength $found] != 1} {
      lappend remaining $inst
      continue
    }

    dict set guide_of $inst $found
    set changed 1
    if {$by_loads} {
      foreach driver [cone [list $inst]] {
        if {![dict exists $guides_of $driver]} {
          dict set guide_of $driver $found
        }
      }
    }
  }
  set candidates $remaining
}

# One region a guide
foreach {guide box prefixes} $guides {
  set region [odb::dbRegion_create $block $guide]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set guide_group($guide) [odb::dbGroup_create $region $guide]
  set guide_area($guide) 0.0
}
dict for {inst guide} $guide_of {
  $guide_group($guide) addInst $inst
  set master [$inst getMaster]
  set guide_area($guide) [expr {$guide_area($guide) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
foreach {guide box prefixes} $guides {
  lassign $box x0 y0 x1 y1
  puts [format "guide %s: %.0f um2 of cells, %.0f%% of its region" $guide $guide_area($guide) \
    [expr {100.0 * $guide_area($guide) / (($x1 - $x0) * ($y1 - $y0))}]]
}
