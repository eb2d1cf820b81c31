# Settings of the chol top level's ECO rounds (flow/eco.tcl), read through CHECK_SETTINGS, set in
# flow/backend.mk, in place of flow/settings/chol.tcl, so that a change here restarts the top from
# its first ECO round and not from its floorplan. The partition's rounds read their own settings.
source flow/settings/chol.route.tcl

# Setup repair in each round, on the extracted wires. flow/settings/chol.tcl keeps it off in the
# global-route stage, where the live router made it take over an hour (runs 26, 31 and 63). On a
# saved database it ran in minutes and took run 69's global route from -2.173 ns (TNS -686.6 ns) to
# -1.373 ns (TNS -204.3 ns) in flow/repair_top.tcl; the rounds here repeat it on the parasitics of
# the detailed route, with hold at the fast corner, so that the top is not handed over with the
# misses of a global-route estimate.
# On run 70's route that repair does not run (run 83, probes on flow/eco.tcl with these settings):
# its first pin swap stopped the session in the global router's net callback
# (grt::GlobalRouter::addDirtyNet, signal 11), since no global route is loaded in an ECO session;
# without pin swaps its first buffering did the same in grt::GlobalRouter::getPinGridPositions;
# with global_route -start_incremental ahead of the repair, the resizer could not build a
# buffering tree from the empty global routes (RSZ-0074), and without buffering moves its first
# gate clone stopped on the same error. The rounds repair hold, slew and capacitance only, as before
# 6322264, until the ECO session loads a global route that the resizer can use.
set setup_repair 0

# Iterations of each round's detailed route: 16, as in the top's route and antenna rounds
# (flow/route_top.tcl), where each iteration past the 16th took 13 to 22 minutes on one worker for a
# few hundred violations (run 78).
set eco_route_iterations 16
