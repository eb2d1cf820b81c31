# Antenna rounds on the top's detailed route, one step a session (flow/antenna_top.sh runs them).
# ANTENNA_STEP is repair, route or close; ANTENNA_INPUT names the database that a step reads.
#   repair: the diodes of one round, or none when the wires meet the rule (antenna_work.odb, with
#           antenna_clean beside it when there was nothing to repair)
#   route:  the detailed route of antenna_work.odb, written back to it; exit code 3 asks for
#           another attempt after a pin without an access point (DRT-1231)
#   close:  the report, routed.odb and the check for open nets
set ::clock_tree_built 1
source flow/common.tcl
source flow/reroute.tcl
set step $::env(ANTENNA_STEP)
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

switch -- $step {
  repair {
    file delete $build/antenna_clean
    if {![check_antennas]} {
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
    set cells [llength [$block getInsts]]
    reroute_snapshot
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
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
