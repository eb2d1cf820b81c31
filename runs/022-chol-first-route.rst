Run 31: the top through global route, and on to detailed route
================================================================

Run 31 is a scratch build of the top at 6 threads (8 for the detailed route): the RTL of ebfc1a2,
run 26's clock-tree database (the partition's views of its run 22 placement), and the
global-route stage of this session's commits. It was to find a global-route stage that ends at
the top's size, and to take the top to a detailed route.

Global route
------------

The stage ran three times from the same clock-tree database:

- The first, with setup repair on 10% of the failing endpoints and no margin, was still in its
  first pass of ``repair_timing`` after 70 minutes (1,218 failing endpoints, the worst
  ``u_diag.u_root.seed[10]`` at -2.463 ns) and was stopped. The top now skips setup repair at
  global route (flow/settings/chol.tcl).
- The second ended: slew and capacitance repair, hold repair, the whole design routed again, and
  antenna repair in five iterations.
- A third, started on a misreading of the second's log as a failure, repeated it with diodes only
  and was stopped once the second was seen to have ended.

============================================ ===================================================
step                                         figure (ss on global-route parasitics, hold at ff)
============================================ ===================================================
first route                                  no overflow after 30 extra iterations, 33.24% of
                                             the tracks, 7,970,852 um
slew and capacitance repair, 20% margin      setup -2.463 ns, hold -0.743 ns
hold repair, 0.05 ns margin                  setup -2.463 ns, TNS -845.9 ns; hold -0.011 ns
final route of the whole design              no overflow after 45 extra iterations, 33.46%,
                                             8,018,393 um
antenna repair, 5 iterations                 13,005 diodes and 1,980 jumpers; 1 net left over
                                             the ratio
design area                                  3,726,747 um2, 55% of the core beside the macros
============================================ ===================================================

The stage no longer stops where run 26's did: setup and hold are repaired in turn (no GRT-0232),
and nothing is estimated after the antenna repair (no EST-0005).

Detailed route
--------------

The detailed route (8 threads, at low priority beside the partition's run 30, 64 iterations
allowed) read 706,403 guides. Its first iterations::

  [INFO DRT-0199]   Number of violations = 144121.
  [INFO DRT-0199]   Number of violations = 112971.
  Viol/Layer        mcon   met1    via   met2   via2   met3   met4   met5
  Metal Spacing        0  12970      0   3597      0   3337    352     15
  Short                0  66397     22  17433      2   6738   1864     32

They took 38 and 20 minutes. At that pace the route would not end within the session, so it was
stopped after the second iteration, to leave the machine to the partition's route. Most
violations are met1 shorts. The top is therefore not detail-routed. Its next run should start
from this global route with the whole machine, and look at where the met1 shorts gather before it
starts.
