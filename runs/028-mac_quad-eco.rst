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

Run 50: the ECO with a margin, and guides for changed nets
----------------------------------------------------------

flow/eco.tcl now repairs with ``repair_design -slew_margin 10 -cap_margin 10``. On run 39's
extracted wires that finds 73 slew and 14 capacitance misses, resizes 66 cells and inserts 15
buffers in 28 nets; 274 nets are touched. Its first start stopped before the route:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net _12422_

A new buffer had split ``_12422_``, which kept its driver and the buffer's input, while its stored
guides still ran to the loads that it gave away. The second start stopped on other nets
(``_09930_``): a resized driver's pin had moved into the next gcell, under a stored met3 guide,
where no met1 or met2 guide joined it. flow/eco_guides.tcl now clears the guides of every net
whose pins changed and gives it its pins' bounding box, drops the stored li1 guides, and gives
each pin its own gcell on every layer besides li1 (10,244 guides for the 274 nets). The third
start ran at 8 threads:

- route: 4,437 violations after the first iteration, 563 after the fourth, 87 after the ninth,
  then a tenth of 19 minutes on one worker (61), and 0 after the fifteenth;
- one antenna round, 6 nets and 9 diodes, routed again from 1,247 to 0 in fifteen iterations;
- 0 route, antenna and open-net violations; the stage took 3,987 s.

The finish stage gave 26,880 cells without taps and filler, 207,057 um2, 56.7% of the core.

Sign-off of run 50 (run 51)
---------------------------

``signoff run signoff/mac_quad.toml -j 10 --record`` on the main build's final database:

.. code-block:: text

   OPEN  electrical   5 of 13 items passed, 67 s
           fail slew/func/ss_100C_1v60: 15 pins over; worst ANTENNA_470/DIODE 2.739 ns (at most 1.5), ANTENNA_714/DIODE 2.739 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst wire5009/X 150.4 fF (at most 81.49), wire5011/X 125.1 fF (at most 81.49)
           fail slew/func/tt_025C_1v80: 7 pins over; worst _27293_/A 1.58 ns (at most 1.5), ANTENNA_470/DIODE 1.58 ns (at most 1.5)
           fail capacitance/func/tt_025C_1v80: 1 pins over; worst wire5009/X 137.5 fF (at most 130)
   PASS  slack        30 of 30 items passed, 69 s
   PASS  drc          3 of 3 items passed, 440 s
   SIGNOFF OPEN mac_quad (not signed off): 26 passed; open: electrical; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Setup +0.167 ns at ss, hold +0.072 ns at ff, 24.67 mW. The project's scan shift passes through
both chains (1,387 and 1,388 flops) on the final netlist.

The margin did not mend the electrical check; it moved it. All 15 slew pins and 3 capacitance
pins sit on the nets of three buffers that the repair inserted (wire5009, wire5011, wire5012),
whose cell allows 81.5 fF, and on the antenna diodes that the antenna round then put on the same
nets (ANTENNA_468, 470 and 712 to 715). Without the margin (run 48) the worst slew was 1.564 ns;
with it, 2.739 ns. What the next ECO needs, read from these lines: a repair after the antenna
round, or no buffer of that size in the ECO's repair. Not tried in this record.
