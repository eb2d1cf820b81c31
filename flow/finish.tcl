# Filler, final checks, database, DEF, netlist, parasitics and the routed picture
set ::clock_tree_built 1
source flow/common.tcl
source flow/reroute.tcl
load_stage eco2
set reports $build/reports
set block [ord::get_db_block]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
  sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $reports/final_antennas.rpt]

write_db $build/final.odb
write_def $build/final.def

# Netlist without power, taps and filler
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# Parasitics of each corner with its own rules. Extraction drops the router's patches, so it
# follows write_db.
foreach spef_corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  extract_corner $spef_corner $build/final_$spef_corner.spef 0
}

# The last detailed route is that of the last ECO round that rerouted
set drc_report $reports/route_drc.rpt
foreach eco_report {eco_drc eco2_drc} {
  if {[file exists $reports/$eco_report.rpt]} {
    set drc_report $reports/$eco_report.rpt
  }
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report

set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set free [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  }
}
utl::redirectFileBegin $reports/final_summary.rpt
puts "route violations $violations ([file tail $drc_report])"
puts "antenna violations $antennas"
puts [format "cells %d without taps and filler, %.0f um2, %.1f%% of the core beside the macros" \
  $cells $cell_area [expr {100.0 * $cell_area / $free}]]
report_design_area
report_cell_usage
utl::redirectFileEnd
exec cat $reports/final_summary.rpt >@ stdout

# Routed picture about 1200 pixels wide, without the supply nets
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
save_image -resolution [expr {$width / 1200.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build/routed.png
