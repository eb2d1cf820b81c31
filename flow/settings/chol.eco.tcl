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
set setup_repair 1
