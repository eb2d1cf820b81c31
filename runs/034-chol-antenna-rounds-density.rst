Runs 78 to 83: the top's route with its clock-tree fix, the antenna rounds, and a lower density
===============================================================================================

Record 033 left the top restarting from its clock tree (run 77, stopped with its session) and an
antenna round after detailed route that inserted 10,076 diodes for 1,721 nets. These runs routed
the top again at the current RTL, measured what the antenna round costs and why, changed it, and
tried a lower placement density.

The top's route at 41e27a7 (run 78)
-----------------------------------

``make detail_route LEVEL=chol NUM_THREADS=12`` on the main build, from the clock-tree stage (the
commits after cc74bbf change only records and documents):

=================================== ================================================
point                               run 78
=================================== ================================================
end of the clock-tree stage         -0.792 ns (TNS -58.3 ns), hold +0.046 ns at ff
end of the global-route stage       -2.181 ns (TNS -608.6 ns), hold +0.041 ns, 9,649,684 um
setup-repair stage                  -1.319 ns (TNS -157.6 ns), hold +0.050 ns, 891 nets
                                    over the antenna ratio on the estimate
=================================== ================================================

The clock-tree stage repeats probe run 75 (record 033) to the picosecond, and its check found no
clock pin on no net. The global-route stage's jumpers:

.. code-block:: text

   [INFO GRT-0012] Found 3751 antenna violations.
   [INFO GRT-0302] Inserted 2682 jumpers for 2226 nets.
   [INFO GRT-0302] Inserted 40 jumpers for 33 nets.
   [INFO GRT-0302] Inserted 0 jumpers for 0 nets.

The detailed route (30 iterations at most, flow/settings/chol.route.tcl), against run 70:

=========== ============ ============ ====================================
iteration   run 70       run 78       run 78, elapsed (processor) minutes
=========== ============ ============ ====================================
0           161,357      160,580      7.8 (85.9)
1           122,294      121,843      7.7 (84.5)
3           42,862       40,917       10.9 (116.4)
4           20,805       19,058       6.2 (60.6)
6           7,567        7,818        3.5 (30.3)
8           4,194        4,417        3.9 (28.6)
10          1,674        1,729        6.6 (28.3)
12          631          855          11.9 (22.2)
14          388          443          11.8 (22.0)
16          250          317          13.4 (21.9)
18          --           345          20.6 (30.3)
20          109          158          15.6 (16.2)
22          --           154          16.0 (16.4)
=========== ============ ============ ====================================

From the 18th iteration the processor time equals the elapsed time: one worker holds each
iteration. The router's report at the 20th iteration (158 violations, 98 shorts and 60 spacing)
puts 80 of them in the 100 um square at (550, 1150) um and 53 in the one at (800, 1000) um, with
32 on the clock net clock_gate_668_net, 32 on u_diag.g_inverse_row[6].row_data[0] and 19 on
net37470. In the setup-repair database the first square holds 519 cells over 58.9% of its area with
1,836 signal pins, the second 497 cells over 63.2% with 1,756; clock_gate_668_net is the output of
a clkbuf_16 at (583, 1202) um with two sinks within 42 um, row_data[0] an inv_1 with six loads
within 31 um, and net37470 a clkbuf_8 repair buffer with eight (scratch probe on run 78's
setup-repair database). The route was still running when this record was written, in its 23rd
iteration.

What an antenna round costs (run 81)
------------------------------------

Probes on run 70's route before its antenna rounds (scratch, run 71's copy of it, 1 to 3 threads
each), with flow/settings/chol.route.tcl as the settings:

- Diodes. One ``repair_antennas sky130_fd_sc_hd__diode_2`` inserted 10,076 diodes at a ratio
  margin of 30% (run 70's first round), 7,289 at 10% and 6,453 at none, for 1,721 nets and 2,081
  pins over the rule. The checker counts the diodes that each violating wire node needs and
  places that many beside every gate of the node, so a node with several gates takes several
  times the diodes that the rule asks for. Most violations are side-area ratios on met3 (1,187
  pin and layer entries, median 1.74 times the limit) and met4 (618, median 1.87), then met2
  (220), via4 (156), met5 (90) and met1 (77).
- Wires. Before the repair 72,589 nets had wires, after it 70,629: the repair destroys the wires
  of the 1,960 nets that get diodes and keeps every other net's. No cell but the diodes moved.
- The router on the unchanged route (``detailed_route -droute_end_iter 1``) ended its first
  iteration at about 10 violations: it keeps every net that has wires.
- The router after the repair: 19,323 violations at 50% of the first iteration and 52,244 at 80%,
  and then it stopped:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_seq.updates_q\[91\]$_DFFE_PN0P_/RESET_B does not have access point

  In its first three iterations the router routes only the nets without wires and treats every
  other wire as fixed, so the 1,960 long nets that it routes again in the congested middle
  channel end in shorts, and a pin whose access points the fixed wires cover stops it.
- With guides over each touched net's bounding box added (flow/eco_guides.tcl, as in the ECO
  rounds), the first iteration had 98,598 violations at 60%, against 36,211 without.
- Destroying the wires of the 19 nets on that cell and its neighbours and starting the route
  again in the same session, the second attempt began at 114,297 violations at 30% and ended its
  first iteration at 125,811: the same session keeps the failed route's state.
- Predicting the nets before the route does not work either. Of the 891 nets over the ratio on
  run 78's setup-repair estimate, 475 are among the 1,721 of run 70's route. By bounding box, nets
  over 200 um hold 94% of the violating nets but are 10,772 nets with 53,768 sinks.

c3bfd4c therefore runs the top's antenna rounds as steps in OpenROAD sessions of their own
(flow/antenna_top.sh driving flow/antenna_top.tcl): the repair of a round at a 10% margin, its
route, and at the end the report, the database and the check for open nets. A route that stops on
DRT-1231 destroys the wires of the nets on the pin's cell and the cells within a site of it,
writes its database and exits with status 3, and the driver starts the route again, at most eight
times a round. The guides over the touched nets' bounding boxes are left out.

The driver's first test on run 70's route (run 82, scratch, 4 threads) inserted the same 7,289
diodes, stopped on the same pin in its first route, released 19 nets, and in the second attempt
ended the first iteration at 73,567 violations and the second at 31,615, about where a route from
scratch stands after its third and fourth iterations (run 78: 40,917 and 19,058). It was stopped
there to free the cores. By run 78's iterations from the fourth on, an antenna round on the top
should take about two hours of routing at 12 threads, most of it in the middle channel's slow
tail; no round has yet run to its end.

Placement density 0.4 (run 79)
------------------------------

flow/settings/chol.tcl places the top at a target density of 0.5. A scratch checkout with 0.4
(run 79, 4 threads to global route, 8 for the setup repair and the route) against run 78:

=============================== ======================== ========================
figure                          0.5 (main build, run 78) 0.4 (run 79)
=============================== ======================== ========================
placement, ideal clocks         -1.059 ns (TNS -595.0)   -0.561 ns (TNS -76.2)
repair buffers at placement     6,836, 117,038.5 um2     6,451, 108,003.6 um2
end of the clock-tree stage     -0.792 ns (TNS -58.3)    -0.611 ns (TNS -2.1)
hold at ff after the tree       +0.046 ns                +0.049 ns
end of the global-route stage   -2.181 ns (TNS -608.6)   -2.774 ns (TNS -619.4)
global-route wire               9,649,684 um             9,343,628 um
global-route usage              27.60%, no overflow      26.51%, no overflow
after the setup repair          -1.319 ns (TNS -157.6)   -1.360 ns (TNS -170.1)
nets over the antenna ratio     891 (estimate)           828 (estimate)
route violations, iteration 0   160,580                  160,990
iteration 1                     121,843                  123,434
iteration 2                     117,223                  118,534
=============================== ======================== ========================

The lower density helps the placement and the clock tree, but after the setup repair the two
stand within 0.05 ns, and the detailed route's first three iterations are the same to within
1.3%. The route's violations at run 78's tenth iteration (1,729) lie mostly in the channel's west
part: 1,069 of them from x = 400 to 1,000 um and y = 1,000 to 1,400 um, between banks 0 and 2
and west of them, 346 more from x = 1,800 to 2,600 um and y = 1,000 to 1,200 um, and 1,543 of
the 1,729 in the band from y = 1,000 to 1,400 um.
A lower density spreads the cells over the whole core and does not thin that area enough to
change the route. Run 79 was stopped after its third iteration, and the top keeps 0.5.

Setup repair in the top's ECO rounds (run 83)
---------------------------------------------

6322264 turned setup repair on in the top's ECO rounds (flow/settings/chol.eco.tcl), untried.
Probes on run 70's route (scratch, 8 threads): its extraction, then flow/eco.tcl with those
settings, and with scratch copies of it changed as below. Each found 2,143 endpoints over at ss
(-2.627 ns, the figure of run 71's sign-off), and none got through the first repair:

======================================================== =========================================
variant of flow/eco.tcl                                  end
======================================================== =========================================
as committed                                             signal 11 in grt::GlobalRouter::addDirtyNet,
                                                         from the first pin swap
repair_timing -skip_pin_swap                             signal 11 in
                                                         grt::GlobalRouter::getPinGridPositions,
                                                         from the first buffering move
estimate_parasitics -placement before the SPEF           signal 11 in addDirtyNet, as committed
global_route -start_incremental before the repair        RSZ-0074: no tree from the global routes
                                                         (found route to 1 pins, expected 5)
both of the last two                                     RSZ-0074, as above
-start_incremental and -skip_buffering                   RSZ-0074 on the first gate clone
======================================================== =========================================

The partition's rounds never met this: their repair found no setup violation (RSZ-0098). An ECO
session holds the routed database and its extraction but no global route, and every resizer move
that changes a net asks the global router for it. 7a28d08 turns the top's ECO setup repair off
again, so that the rounds repair hold, slew and capacitance as before; the top's setup is then
repaired only in the setup-repair stage before detailed route, until an ECO session loads a global
route that the resizer can use.

Runs left running at the record
-------------------------------

- Run 78's detailed route, at its 23rd iteration.
- Run 80 (scratch): once run 78's route is written, its finish and sign-off (every check but drc
  and mutants), the flat timing, the target checks and the scan shift simulation, in a scratch
  checkout of 41e27a7.
- Run 84 (scratch, 10 threads): run 78's setup-repair database legalised with one site of padding
  on each side of every cell, routed globally again and in detail for up to 30 iterations, to set
  its iterations against run 78's where the tail begins (run 73 had tried this for three). By this
  stop: -0.935 ns before and -1.008 ns after the padding on placement parasitics, -2.178 ns on its
  fresh global route (10,360,225 um), and 153,132, 110,784, 105,659 and 35,467 violations after
  iterations 0 to 3, against run 78's 160,580, 121,843, 117,223 and 40,917.

Run 78's 23rd iteration had not ended after about an hour at this stop (its 22nd ended between
05:18 and 05:33 by the machine's clock, and at 06:27 the log still showed no 23rd result).

At about 15 minutes an iteration, run 78's route ends after the time that this session has left
for its antenna rounds, so the main build's first antenna round with flow/antenna_top.sh was not
started. The make of run 78 itself stops at the antenna stage, whose recipe changed under it.
