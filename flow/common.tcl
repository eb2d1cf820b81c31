# Views, corner and constraints shared by the OpenROAD stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit $::env(KIT_DIR)
source flow/settings/$level.synth.tcl
source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings/$level.tcl"}]
set_thread_count $::env(NUM_THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs {}
foreach macro $sram_macros {
  lappend macro_lefs $kit/$macro.lef
}
foreach partition $black_boxes {
  lappend macro_lefs build/$partition/views/$partition.lef
}

# One corner a session, the slow one unless a view for another is written
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
if {![info exists repair_corners]} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach macro $sram_macros {
    read_liberty $kit/$macro.lib
  }
  foreach partition $black_boxes {
    read_liberty build/$partition/views/${partition}_$corner.lib
  }
}

# Stages after the clock tree repair hold at the slow and fast corners in one session. Their
# reports come from sessions with one corner.
if {[info exists repair_corners]} {
  define_corners {*}$repair_corners
  foreach repair_corner $repair_corners {
    read_liberty -corner $repair_corner \
      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$repair_corner.lib
    foreach macro $sram_macros {
      read_liberty -corner $repair_corner $kit/$macro.lib
    }
    foreach partition $black_boxes {
      read_liberty -corner $repair_corner build/$partition/views/${partition}_$repair_corner.lib
    }
  }
}

# An SDC name that matches nothing only warns in OpenSTA, so the flow stops on it
proc read_constraints {mode} {
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/$::level.$mode.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -inline -line {^.*STA-\d+.* not found.*$} $log]
  if {[llength $unmatched]} {
    error "constraints/$::level.$mode.sdc matches nothing for:\n[join $unmatched \n]"
  }
}

# The flow times the functional mode with the scan controls free, so that repair buffers their
# nets and sees the shift paths. Sign-off holds them constant in each mode, so here they only get
# the whole period instead of their budget.
proc read_flow_constraints {} {
  read_constraints func
  foreach port {scan_en test_mode} {
    if {[[ord::get_db_block] findBTerm $port] ne "NULL"} {
      unset_case_analysis [get_ports $port]
      set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports $port]
    }
  }
}

proc load_netlist {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_verilog $::build/synth.v
  link_design $::top
  set_dont_use $::dont_use
  read_flow_constraints
}

proc load_stage {stage} {
  read_db $::build/$stage.odb
  set_dont_use $::dont_use
  read_flow_constraints
  source $::platform/setRC.tcl
}

# Fixed pins first, then every other pin on its edge
proc place_level_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
  set die_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
  foreach {name side fraction} [join $::fixed_pins] {
    if {$side in {left right}} {
      set layer [lindex $::pin_layers 1]
      set size {2.0 0.3}
    } else {
      set layer [lindex $::pin_layers 0]
      set size {0.28 2.0}
    }
    switch $side {
      bottom { set location [list [expr {$fraction * $die_width}] 0] }
      top { set location [list [expr {$fraction * $die_width}] $die_height] }
      left { set location [list 0 [expr {$fraction * $die_height}]] }
      right { set location [list $die_width [expr {$fraction * $die_height}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }

  set assigned [lmap entry $::fixed_pins {lindex $entry 0}]
  foreach entry $::pin_sides {
    lassign $entry side from to patterns
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name in $assigned} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          lappend assigned $name
          break
        }
      }
    }
    if {![llength $names]} {
      error "no pin left for $side $patterns"
    }
    set length [expr {$side in {left right} ? $die_height : $die_width}]
    set_io_pin_constraint -pin_names $names \
      -region $side:[expr {$from * $length}]-[expr {$to * $length}]
  }
  place_pins -hor_layers [lindex $::pin_layers 1] -ver_layers [lindex $::pin_layers 0] \
    -corner_avoidance 10 -min_distance $::pin_spacing -min_distance_in_tracks
}

# Slack, clock latency and skew at each corner of a repair session
proc report_corners {} {
  foreach corner $::repair_corners {
    puts "corner $corner"
    puts [format "worst slack max %.3f min %.3f, tns max %.3f min %.3f" \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -max -corner $corner] [total_negative_slack -min -corner $corner]]
    report_clock_latency -scenes $corner -digits 3
  }
}

# Padding for every legalisation: conb_1 beside some cells breaks npc.2, and a level may keep
# detail_padding sites free to the right of every cell, for pin access
proc placement_padding {} {
  global detail_padding
  if {[info exists detail_padding] && $detail_padding} {
    set_placement_padding -global -right $detail_padding
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}
