# Routing settings of the chol top level, read by its global-route stage in place of
# flow/settings/chol.tcl (through CHECK_SETTINGS, set in flow/backend.mk), so that a change here
# starts the top again from its global route and not from its floorplan.
source flow/settings/chol.tcl

# Capacity kept back per layer at global route. With 0.15 on met2 and 0.05 on met4, the router
# took nets in the middle channel round the busy vertical tracks: _07903_, whose six pins lie within
# 493 um, ran about 550 um east and back for 0.366 pF on an inv_1 (3.16 ns of delay), and the worst
# path before repair read -4.090 ns against -0.517 ns on placement parasitics (run 61, probe). The
# vertical layers now keep 0.05 and 0; met1, whose crowding made most of the detailed-route
# violations at a density of 0.6 (run 40), and met3 and met5 keep theirs. On the same clock-tree
# database the route then read -1.362 ns before repair with 8,438,182 um of wire, against
# 8,796,154 um (run 61, trial t2); 0.15 on met1 and 0.05 on met3 read -1.207 ns (trial t1).
set layer_adjustments {met1 0.3 met2 0.05 met3 0.1 met4 0 met5 0.1}

# Setup repair. flow/settings/chol.tcl turns it off in the global-route stage after runs 26 and 31,
# where it ran for over an hour, and it did not finish a pass there in 50 minutes in run 63 either.
# The top repairs setup in a stage of its own after global route (flow/repair_top.tcl), where on
# run 62's database the full move set took -1.614 ns (TNS -464.7 ns) to -0.873 ns (TNS -38.9 ns)
# in 7 minutes (trial t2). These are the stage's margins.
set setup_margin 0.5
