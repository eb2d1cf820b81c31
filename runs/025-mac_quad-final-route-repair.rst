Runs 36 and 37: repair on the partition's last global route
===========================================================

Run 35 traced the partition's setup and slew misses to nets that the global-route stage's last
whole route took a long way round. That route exists because the detailed route refuses guides
that an incremental route left congested (DRT-0352), and the stage estimated nothing after it.

Run 36 is a scratch run of the global-route stage at 6 threads on run 27's clock-tree database
(the one that runs 30 and 32 used), with lines added after the last whole route that estimate its
parasitics, repair slew and capacitance with the stage's 20% margin, and route the changed nets
incrementally without allowing congestion::

  global route after repair_hold: setup 0.538 ns, hold 0.072 ns
  final route: setup -1.192 ns, hold 0.068 ns
  final route: 43 slew, 11 capacitance
  [INFO RSZ-0039] Resized 38 instances.
  [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
  final repair: setup 0.931 ns, hold 0.068 ns, 0 slew, 0 capacitance

============================================ ======================== ========================
figure (global-route parasitics)             run 30                   run 36
============================================ ======================== ========================
after the repairs on incremental routes      +0.538 ns, hold +0.072   +0.538 ns, hold +0.072
last whole route, as the router gets it      not estimated            -1.192 ns, 43 slew and
                                                                      11 capacitance pins over
after the repair on that route               --                       +0.931 ns, hold +0.068,
                                                                      none over
incremental route of that repair             --                       no gcell over
antenna repair, 5 iterations                 753 diodes, 56 jumpers,  797 diodes, 51 jumpers,
                                             none left                1 net left
============================================ ======================== ========================

The incremental route of this last repair touched 14 new nets and the resized cells' nets, and it
left no gcell over, so the detailed route can take its guides. 54e9655 makes this part of the
stage, and moves the stage's reports after it.

Run 37 is the main build of the partition from the same clock tree on 54e9655, at 12 threads, so
that its detailed route ends sooner than at 8. Its global-route stage gave the same
figures as run 36 (+0.931 ns and hold +0.068 ns after the last repair, no slew or capacitance pin
over, 210,363 um2 of design area, one antenna net left for the detailed route). Its detailed route
was still running when this record was written, and its figures are not part of this record.
