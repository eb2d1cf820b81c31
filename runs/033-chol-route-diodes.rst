Runs 69 and 70: the top's detailed route and the diodes of its global-route stage
==================================================================================

Run 64's detailed route of the top (record 032) began at 232,986 violations and still had 33,050
at its ninth iteration, about ten times run 53's at the same point. Its database was never
written: the route was stopped with the session. These runs found why and changed the top's
route settings and ECO rounds.

Global-route adjustments (run 69)
---------------------------------

Run 64 routed with the adjustments of 5355aa9 (met2 0.05, met4 0), which record 032 chose on
run 59's placement to stop the middle channel's detours. On run 64's clock-tree database, three
probes (scratch, 4 threads each) routed the design once and read the paths before any repair:

=============================================== ============ ==============
adjustments met1 / met2 / met3 / met4 / met5     wire (um)    worst (ns)
=============================================== ============ ==============
0.3 / 0.15 / 0.1 / 0.05 / 0.1 (run 53, pB)       9,592,117    -1.634
0.3 / 0.15 / 0.1 / 0 / 0.1 (pA)                  9,485,423    -1.705
0.3 / 0.1 / 0.1 / 0 / 0.1 (pD)                   9,448,639    -1.672
=============================================== ============ ==============

On this placement the three differ by 0.07 ns, so the detours of run 59 are not there, and
e5f5256 set the top back to run 53's adjustments, under which its detailed route had converged.
It also caps the top's route and antenna rounds at 30 iterations (run 43 reached 0 at its 29th).

``make detail_route LEVEL=chol NUM_THREADS=14`` at e5f5256 then took the top from its clock-tree
database (main build, run 69):

=================================== =====================================
point                               run 69
=================================== =====================================
end of the global-route stage       -2.026 ns (TNS -577.5), hold +0.047 ns at ff, 9,632,807 um
setup-repair stage, before repair   -2.173 ns (TNS -686.6)
after the setup repair              -1.373 ns (TNS -204.3)
end of the setup-repair stage       -1.373 ns (TNS -204.3), hold +0.052 ns at ff, 16 antenna nets
skew at ss by the flow's report     0.905 ns (sinks 4.603 to 5.508 ns)
=================================== =====================================

The setup repair inserted 860 buffers, resized 2,483 cells, swapped pins on 707 and cloned 73.
Unlike run 64, the slew repair after it cost nothing. The stages took 1,822 s and 612 s.

The detailed route began at 221,992 violations and had 182,185 after its second iteration, as
badly as run 64's, so the adjustments were not the cause.

Diodes (run 69)
---------------

A count of the cells in three of run 69's databases (scratch script, cells without taps, fill
and decap, in 20 um bins):

======================== ========= ==================== =========================
database                 cells     bins over 80% full   bins with over 240 pins
======================== ========= ==================== =========================
clock tree               69,806    292                  14
global route             97,346    439                  160
setup repair             100,096   481                  178
======================== ========= ==================== =========================

The global-route stage added 25,834 sky130_fd_sc_hd__diode_2, from its antenna repair at the
top's 50% margin over five rounds:

.. code-block:: text

   [INFO GRT-0302] Inserted 3908 jumpers for 3153 nets.
   [INFO GRT-0015] Inserted 14230 diodes.
   [INFO GRT-0015] Inserted 5817 diodes.
   [INFO GRT-0015] Inserted 2640 diodes.
   [INFO GRT-0015] Inserted 1798 diodes.
   [INFO GRT-0015] Inserted 1349 diodes.
   [INFO ANT-0001] Found 116 pin violations.

Each diode stands beside a gate pin, in the rows that already hold the densest logic. Run 43,
with no antenna repair before detailed route, began at 115,822 violations and converged in 30
iterations, leaving 579 nets over the antenna ratio (run 47). Run 53, with diodes at a 30% margin,
began at 119,705 and left 694 nets over. The diodes placed on the global route's estimate
therefore double the detailed route's work without sparing its antenna round. Run 69's route
was stopped after its second iteration, and 4152b2a keeps the repair before detailed route to
jumpers (flow/settings/chol.route.tcl), so that diodes go only on routed wires: in the antenna
rounds after detailed route (flow/antenna_top.tcl) and in the ECO rounds.

ECO rounds with setup repair
----------------------------

The top's two ECO rounds repaired hold only, since flow/settings/chol.tcl turns setup repair off
for its global-route stage. 6322264 gives the rounds settings of their own
(flow/settings/chol.eco.tcl), which turn it on there, on the detailed route's extracted wires.
The partition's stages and their digests are unchanged.
