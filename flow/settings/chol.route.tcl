# Routing settings of the chol top level, read by its global-route stage in place of
# flow/settings/chol.tcl (through CHECK_SETTINGS, set in flow/backend.mk), so that a change here
# starts the top again from its global route and not from its floorplan.
source flow/settings/chol.tcl

# Capacity kept back per layer at global route: flow/settings/chol.tcl's (met1 0.3, met2 0.15, met3
# 0.1, met4 0.05, met5 0.1). With 0.15 on met2 and 0.05 on met4 the router took nets in run 59's
# middle channel round the busy vertical tracks (-4.090 ns before repair, against -1.362 ns with 0.05
# and 0, run 61). With 0.05 and 0, run 64's detailed route started from 232,986 violations, 96,933
# met1 and 69,495 met2 shorts, and still had 33,050 at its ninth iteration, where run 53's, routed
# with 0.15 and 0.05, had 119,705 at its first and 3,688 at its seventh. On run 64's clock-tree
# database the first route reads -1.634 ns before repair with 0.15 and 0.05, -1.705 ns with 0.15
# and 0, and -1.672 ns with 0.1 and 0 (run 69, probes), so that placement shows no detour of
# run 59's size, and the top routes again with the settings whose detailed route converged.

# Capacity kept back in regions, in place of the layer adjustments above, as {box} {layer
# adjustment ...} pairs: none. Run 97's first route stopped with 8 gcells over by one track
# (GRT-0230, then GRT-0116) between x = 1,614 and 2,001 um and y = 1,145 and 1,518 um. The same
# route with met3 and met4 at 0 in {1550 1100 2050 1550} left 148 overflows on 55 gcells, and with
# met2 at 0.05 as well in {1400 1000 2400 1700}, 2,649 (run 98), so the top spreads its placement
# instead (flow/settings/chol.tcl).
set region_adjustments {}

# Detailed route iterations of the top's route and antenna rounds. Run 53 had 7 violations left at
# its 27th iteration, after about four hours; a route that has not converged by the 30th is
# written as it stands and its violations reported.
set route_iterations 30

# Antenna repair at global route and in the setup-repair stage: jumpers only. With diodes at a 50%
# margin (flow/settings/chol.tcl) the global-route stage inserted 25,834 diodes in its five rounds
# (14,230 in the first), so that the top held 97,346 cells against 69,806 after the clock tree, and
# its detailed route began at 221,992 violations, 182,185 after the second iteration (run 69). Run
# 43, with no antenna repair before detailed route, began at 115,822 and converged in 30 iterations,
# leaving 579 nets over the ratio (run 47); run 53, with diodes at a 30% margin, began at 119,705 and
# still left 694 nets over. The diodes on the global route's estimate crowd the cells' pins without
# sparing the detailed route's own antenna round, so the top now places diodes only on the routed
# wires, in flow/antenna_top.tcl and in the ECO rounds.
set antenna_options {-jumper_only}

# Setup repair. flow/settings/chol.tcl turns it off in the global-route stage after runs 26 and 31,
# where it ran for over an hour, and it did not finish a pass there in 50 minutes in run 63 either.
# The top repairs setup in a stage of its own after global route (flow/repair_top.tcl), where on
# run 62's database the full move set took -1.614 ns (TNS -464.7 ns) to -0.873 ns (TNS -38.9 ns)
# in 7 minutes (trial t2). These are the stage's margins.
set setup_margin 0.5
