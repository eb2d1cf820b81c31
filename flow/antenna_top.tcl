# Antenna rounds on the top's detailed route, one step a session (flow/antenna_top.sh runs them).
# ANTENNA_STEP is setup, repair, route or close; ANTENNA_INPUT names the database that a step reads.
#   setup:  setup repair on the route's extracted wires, written without wires as antenna_setup.odb
#   repair: the netlist of ANTENNA_NETLIST, if set, and the diodes of one round, or none when the wires
#           meet the rule (antenna_work.odb, with antenna_clean beside it when there was nothing to
#           do)
#   route:  the detailed route of antenna_work.odb, written back to it; exit code 3 asks for
#           another attempt after a pin without an access point (DRT-1231)
#   close:  the report, routed.odb and the check for open nets
set ::clock_tree_built 1
set step $::env(ANTENNA_STEP)
if {$step eq "setup"} {
  set repair_corners {ss_100C_1v60 ff_n40C_1v95}
}
source flow/common.tcl
source flow/reroute.tcl
load_stage $::env(ANTENNA_INPUT)
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports
set block [ord::get_db_block]

# Margin: the checker places diodes for each gate of a violating wire node, so run 70's route
# (1,721 nets, 2,081 pins over the rule) took 10,076 diodes at a margin of 30%, 7,289 at 10% and
# 6,453 at none (run 81, probes). At 10% a rerouted wire keeps some room under the rule.
set antenna_margin 10

# Iterations of each round's route: 16, as in flow/route_top.tcl. The ECO rounds after the antenna
# rounds route again, and the iterations past the 16th of a top route take 13 to 22 minutes each on
# one worker for a few hundred violations (run 78).
set route_iterations 16

# Copies the cells and signal connections of another database of the same design into this one:
# new cells at their places, changed masters, new nets, moved and freed pins, and removed cells
# and empty nets. Ports keep their nets, and supply pins are joined by the stored global
# connections. The copy is then compared pin by pin with its source, and any difference stops the
# step (a source with the port ring_in_valid moved to another net stopped it, run 87).
proc copy_netlist {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $file
  set source [[$source_db getChip] getBlock]
  set added 0
  set resized 0
  set moved 0
  set removed 0
  set names {}
  foreach source_inst [$source getInsts] {
    set name [$source_inst getName]
    dict set names $name 1
    set master [$db findMaster [[$source_inst getMaster] getName]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$source_inst getOrient]
      $inst setLocation {*}[$source_inst getLocation]
      $inst setPlacementStatus PLACED
      incr added
    } elseif {[[$inst getMaster] getName] ne [$master getName]} {
      $inst swapMaster $master
      incr resized
    }
  }
  foreach source_net [$source getNets] {
    if {[$source_net isSpecial] || [$source_net getSigType] in {POWER GROUND}} continue
    set net [$block findNet [$source_net getName]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$source_net getName]]
      $net setSigType [$source_net getSigType]
    }
    foreach source_iterm [$source_net getITerms] {
      set inst [$block findInst [[$source_iterm getInst] getName]]
      set iterm [$inst findITerm [[$source_iterm getMTerm] getName]]
      set now [$iterm getNet]
      if {$now ne "NULL" && [$now getName] eq [$net getName]} continue
      if {$now ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr moved
    }
  }
  foreach source_inst [$source getInsts] {
    set inst [$block findInst [$source_inst getName]]
    foreach source_iterm [$source_inst getITerms] {
      if {[[$source_iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set iterm [$inst findITerm [[$source_iterm getMTerm] getName]]
      if {[$source_iterm getNet] eq "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr moved
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  global_connect

  set differences 0
  foreach source_inst [$source getInsts] {
    set inst [$block findInst [$source_inst getName]]
    foreach source_iterm [$source_inst getITerms] {
      if {[[$source_iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set source_net [$source_iterm getNet]
      set net [[$inst findITerm [[$source_iterm getMTerm] getName]] getNet]
      set want [expr {$source_net eq "NULL" ? "" : [$source_net getName]}]
      set have [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$want ne $have} {
        incr differences
        if {$differences <= 10} {
          puts "antenna_top: [$source_inst getName]/[[$source_iterm getMTerm] getName] on '$have', not '$want'"
        }
      }
    }
  }
  foreach source_bterm [$source getBTerms] {
    set bterm [$block findBTerm [$source_bterm getName]]
    if {[[$bterm getNet] getName] ne [[$source_bterm getNet] getName]} {
      incr differences
    }
  }
  if {[llength [$block getInsts]] != [llength [$source getInsts]]} {
    incr differences
  }
  odb::dbDatabase_destroy $source_db
  if {$differences} {
    error "antenna_top: $differences pins differ from $file after the copy"
  }
  puts "antenna_top: netlist of $file copied: $added cells added, $resized resized,\
    $removed removed, $moved pins moved"
}

switch -- $step {
  setup {
    # The resizer's setup repair stops the session on a routed database, in the global router's
    # callback on the first changed cell (run 83, and run 86 with sizing alone). With every signal
    # wire destroyed it runs, on the extracted parasitics read back from SPEF and the placement's
    # estimate for the nets that it makes: on run 70's route sizing alone went from -2.627 ns (TNS
    # -1,523.8 ns) to -2.187 ns (TNS -616.9 ns), and the whole move set (1,074 resizes, 298 buffers
    # added and 82 removed, 35 gate clones, 427 pin swaps) to -1.160 ns (TNS -105.4 ns), in 6 minutes
    # (run 86, probes). The repaired netlist is written without wires, and the repair step copies it
    # into the routed database, whose first round then routes the changed nets with the diode nets.
    foreach corner $repair_corners {
      extract_corner $corner $build/antenna_setup_$corner.spef 0
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
    estimate_parasitics -placement
    foreach corner $repair_corners {
      read_spef -corner $corner $build/antenna_setup_$corner.spef
    }
    set before [format "%.3f ns (TNS %.1f ns)" [worst_slack -max] [total_negative_slack -max]]
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
    set after [format "%.3f ns (TNS %.1f ns)" [worst_slack -max] [total_negative_slack -max]]
    write_db $build/antenna_setup.odb
    foreach corner $repair_corners {
      file delete $build/antenna_setup_$corner.spef
    }
    puts "antenna_top: setup $before before the repair, $after after it"
  }
  repair {
    file delete $build/antenna_clean
    set violating [check_antennas]
    set netlist [expr {[info exists ::env(ANTENNA_NETLIST)] ? $::env(ANTENNA_NETLIST) : ""}]
    if {!$violating && $netlist eq ""} {
      file copy -force $build/$::env(ANTENNA_INPUT).odb $build/antenna_work.odb
      close [open $build/antenna_clean w]
      exit
    }
    # Each round routes again only the nets that it touched: the router keeps every net that
    # still has wires through its first three iterations, so a net must lose its wires to be
    # routed again. repair_antennas destroys the wires of the nets that get diodes and gives them
    # new guides; the wires of any cell that its legalisation moved would stand on the old pin
    # places, so reroute_touched (flow/reroute.tcl) also destroys those of every net whose pins
    # moved or changed. On run 70's route no other cell moved (run 81, probe). Guides over the
    # touched nets' bounding boxes (flow/eco_guides.tcl) are not added: with them the route's first
    # iteration had 98,598 violations at 60%, against 36,211 with the guides of repair_antennas
    # alone (probes, 3 threads each).
    reroute_snapshot

    # The setup step's netlist; only its new and resized cells move in legalisation
    if {$netlist ne ""} {
      copy_netlist $netlist
      set locked {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::reroute_places $name]
            && [lindex [dict get $::reroute_places $name] 0] eq [[$inst getMaster] getName]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      placement_padding
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
    }

    set cells [llength [$block getInsts]]
    if {$violating} {
      repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
    }
    set touched [reroute_touched]
    puts "antenna_top: [expr {[llength [$block getInsts]] - $cells}] diodes,\
      [dict size $touched] nets to route again"
    write_db $build/antenna_work.odb
  }
  route {
    # The route stopped on DRT-1231 (a pin without an access point, u_seq.updates_q[91]/RESET_B,
    # about 20 minutes into the first iteration of run 81's probe on run 70's route). The wires of
    # the nets on that cell and on the cells within a site of it are then destroyed, so that the
    # router places them again round the pin, and flow/antenna_top.sh starts the route again in a
    # new session: a second route in the same session began its first iteration at 114,297
    # violations, where the first had ended it at 52,244.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
      -droute_end_iter $route_iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      write_db $build/antenna_work.odb
      exit
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error "antenna_top: detailed route failed: $message"
    }
    set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
    if {$inst eq "NULL"} {
      error "antenna_top: no instance for pin $pin of DRT-1231"
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set box [$inst getBBox]
    set released 0
    foreach other [$block getInsts] {
      set b [$other getBBox]
      if {[$b yMax] < [$box yMin] || [$b yMin] > [$box yMax]
          || [$b xMax] < [$box xMin] - $site || [$b xMin] > [$box xMax] + $site} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr released
      }
    }
    puts "antenna_top: DRT-1231 on $pin; the wires of $released nets round it are destroyed"
    write_db $build/antenna_work.odb
    exit 3
  }
  close {
    check_antennas -report_file $reports/route_antennas.rpt
    # The database is written before the check for open nets, so that a failed stage can be read
    write_db $build/routed.odb
    reroute_check_open
    set report [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "route violations $violations"
  }
  default {
    error "antenna_top: ANTENNA_STEP is repair, route or close, not $step"
  }
}
