# Detailed route of the top, written before any antenna round. The top's first route takes about
# four hours, and an antenna round that displaces thousands of cells can take as long again (run 53),
# so a round must be able to start again from this database.
set ::clock_tree_built 1
source flow/common.tcl
load_stage setup_repair
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $build/reports

# Iterations of this route: 16, not the settings' 30. In run 78 the 16th iteration left 317
# violations after 2 h 13 min; the 17th to 22nd each took 13 to 22 minutes on one worker, in two
# crowded 100 um squares, and left 154. The antenna round after this route routes its diode nets
# again and starts its own iterations from tens of thousands of violations (run 82), so the tail
# here buys nothing that the round keeps.
set route_iterations 16

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/route_unrepaired_antennas.rpt
write_db $build/routed_unrepaired.odb
