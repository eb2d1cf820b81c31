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

Detailed route without the diodes (run 70)
------------------------------------------

``make detail_route LEVEL=chol NUM_THREADS=14`` at 4152b2a took the top again from its clock-tree
database. The global-route stage's figures up to its antenna repair are run 69's to the picosecond
(-2.026 ns, TNS -577.5 ns). Its jumpers then left 1,532 nets over the ratio on the estimate:

.. code-block:: text

   [INFO GRT-0302] Inserted 2661 jumpers for 2203 nets.
   [INFO GRT-0302] Inserted 38 jumpers for 29 nets.
   [INFO ANT-0002] Found 1532 net violations.

The setup-repair stage went from -2.026 ns (TNS -575.7 ns) to -1.317 ns (TNS -273.1 ns), and ended
at -1.319 ns (TNS -276.0 ns) with hold at +0.051 ns at ff and 852 nets over the ratio on its
estimate. The detailed route, against runs 43 and 69:

=========== ============ ============ ============ =====================
iteration   run 43       run 69       run 70       run 70, minutes
=========== ============ ============ ============ =====================
0           115,822      221,992      161,357      about 10
1           85,861       182,185      122,294      about 8
3           27,916       --           42,862       --
4           10,693       --           20,805       --
6           3,848        --           7,567        --
8           1,784        --           4,194        --
10          469          --           1,674        --
12          166          --           631          14.7
14          --           --           388          16.7
16          47           --           250          13.9
=========== ============ ============ ============ =====================

Without the diodes the route converges, about two iterations behind run 43. Its tail is slow:
from the 12th iteration each took 14 to 17 minutes, with the processor time only 1.5 to 2 times
the elapsed time on 14 threads, so one or two workers hold each iteration. At iteration 10 the
router's report held 1,674 markers (1,113 shorts, 558 metal spacing), all in the middle channel
(y from 1,000 to 1,400 um), 290 of them in the 200 um square at (600, 1200) um.

What the middle channel holds
-----------------------------

In the setup-repair database of run 69, cells in the route's hot area (x from 400 to 1,800 um,
y from 1,000 to 1,400 um) cover 50.3% of it: 36.9% of their area is flops, 32.5% buffers of
buf_6 and up (clkbuf_8 and clkbuf_16 among them), 23.4% other logic and 7.1% small buffers and
inverters. Over the whole core the buffers of buf_6 and up are 29.5% of the cell area. The
placement stage's repair_design inserts 6,257 of the top's buffers in 4,150 nets, against 3,903
slew and 1,170 capacitance pins over:

.. code-block:: text

   [INFO RSZ-0034] Found 3903 slew violations.
   [INFO RSZ-0036] Found 1170 capacitance violations.
   [INFO RSZ-0039] Resized 3869 instances.
   [INFO RSZ-0038] Inserted 6257 buffers in 4150 nets.

A trial of the placement stage alone on the main build's global-placement database (run 72,
scratch, 8 threads), with clkbuf_*, buf_12 and buf_16 also kept from repair:

=============================== ======================== ========================
figure                          main build (run 70)      trial (run 72)
=============================== ======================== ========================
repair buffers                  6,836, 117,038.5 um2     6,458, 82,120.0 um2
worst setup, ideal clocks       -1.059 ns                -5.420 ns
TNS                             -595.0 ns                -3,270.5 ns
=============================== ======================== ========================

The smaller buffers cannot drive the channel's long nets in time, so the large ones stay.
