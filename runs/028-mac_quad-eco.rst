Runs 44 and 46: the partition's ECO on its routed database
==========================================================

Run 39's routed database missed setup by 0.108 ns at one endpoint and broke the slew limit at 87
pins and the capacitance limit at 14 (run 42, record 027). The ECO stage (flow/eco.tcl) reads the
extracted parasitics of both corners and repairs:

.. code-block:: text

   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0039] Resized 12 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 19 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.

Legalisation with every other cell locked moved the 15 new and resized cells by 95.2 um in all,
58.1 um at most (the scan flop ``b_in[2]``, sized from sdfxtp_1 to sdfxtp_4). 56 nets changed
pins or places. The question is how to route those 56 nets again without routing the rest.

The stage as it stood
---------------------

``global_route -start_incremental`` and ``-end_incremental`` around the repair, in a session of its
own, gave every net new guides, and the detailed route then routed the whole partition again. In
the main build (started by run 39's make) it began at 26,491 violations and stood at 324 after
seventeen iterations, 5 to 26 minutes each, most of the time on one thread. It was stopped.

Run 44: trials that did not land
--------------------------------

Each trial ran the stage in the main build folder and was stopped, or left to end, before finish.

- Held wiring. The design was written as DEF with every untouched routed net turned into a
  special net of the same geometry (checked shape by shape on every twentieth net of the routed
  database: all 1,460 sampled nets kept every shape), so that the router would route the 56 nets
  alone and leave the rest fixed. The route ended at 86 violations after 40 iterations, all of
  them met1 and met2 shorts and spacing between a touched net and a held one: held wires over the
  new cells' pins left no access. Releasing the nets named in the violations and routing again
  grew the count (round 2: 141 before and 300 after its antenna round). Releasing every net
  within 2 um of a moved cell (531 nets) began at 27,986 and fell only to 3,149 after eight
  iterations, since the long released nets had global guides through tracks that the held wires
  filled. The held-wiring scripts were not committed.
- Stored guides, with each touched net given guides over its pins' whole bounding box on met1
  to met4. No global route ran. The first iteration took 41 s and left 1,272 violations, then
  473, 306, 248, 189, 129, 105 and 75; the eighth iteration had not ended after 45 minutes on one
  thread, and it was stopped. The violations lay beside the long touched nets (``net4635`` and
  ``_22389_`` among them), which the wide guides let wander through crowded gcells.

Run 46: stored guides, and guides from each moved pin to the nearest stored guide
----------------------------------------------------------------------------------

flow/eco_guides.tcl keeps every net's guides from the database. A touched pin whose gcell lies
outside its net's guides gets guides on met1 to met4 from its gcell to the nearest point of the
nearest of them, and li1 in its own gcell; a net with no guides (the two new buffers' outputs)
gets its pins' bounding box. 374 guides were added for the 56 nets. The scratch trial of this
(six iterations, a report each) and the main build gave the same counts:

=========== ======================= ===============================
iteration   violations              time
=========== ======================= ===============================
0           872                     25 s
1           249                     21 s
2           183                     18 s
3           81                      70 s
4           57                      25 s
5           57                      24 s
6           1                       10 min 10 s (one worker)
7           0
=========== ======================= ===============================

The last violations sat around ``_25736_`` (a21oi_2 to a21oi_4, moved 9.2 um) and its output net.
The antenna check after the route found no net and no pin over the limit, the open-net check
passed, and the stage took 915 s at 8 threads, against hours for the whole route.

The stage's inputs changed while the detailed-route stage's own inputs did not, except that an
edit to flow/reroute.tcl (since moved to flow/eco_guides.tcl) made the route stage stale; one make
started it again and was stopped at once. flow/reroute.tcl went back to its committed content,
unchanged since ea98abc, with which run 39 made routed.odb, and the route stage's stamp was written
again from those files with the digest of flow/stage.sh.

Finish, views and sign-off (run 48)
-----------------------------------

``make views LEVEL=mac_quad`` then ran the finish stage (0 route and 0 antenna violations, 26,858
cells without taps and filler, 206,688 um2, 56.6% of the core) and wrote the LEF and one Liberty
view for each corner, each in a session of its own. ``signoff run signoff/mac_quad.toml -j 6
--record`` on that database:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 94 s
           fail slew/func/ss_100C_1v60: 19 pins over; worst _27518_/Y 1.564 ns (at most 1.498), _27532_/B 1.565 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst _27518_/Y 145.7 fF (at most 137.3), _45155_/Y 231.1 fF (at most 227.1)
   FAIL  slack        30 of 31 items passed, 94 s
           fail pending/*: nothing fails under the pending row mac_quad:slack: remove the row
   SIGNOFF FAIL mac_quad (not signed off): 25 passed; failed: slack; open: electrical; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Setup is met (+0.213 ns at ss, 11,246 endpoints timed) and hold is +0.072 ns at ff, so the pending
row for slack goes. The slack check fails only on that stale row. drc, lvs, antenna, routing,
equiv, gatesim, ir, power and mutants pass. The electrical misses are new nets: the ECO's repair
met the limits with no margin on run 39's extracted wires, and its route moved the wires beside the
repaired nets. Three of the slew pins are antenna diodes on the net of ``_27518_``. The record
check wrote runs/signoff.csv for the first time.
