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
20          --           --           109          4.5
25          --           --           38           --
end         0            --           10           --
=========== ============ ============ ============ =====================

Without the diodes the route converges, about two iterations behind run 43. Its tail is slow:
from the 12th iteration each took 14 to 17 minutes, with the processor time only 1.5 to 2 times
the elapsed time on 14 threads, so one or two workers hold each iteration. The stage ended after
2 h 50 min with 10 violations, all shorts, 8 of them on met1, 8,208,289 um of wire and 745,938
vias, and then found the routed wires over the antenna ratio on 1,721 nets and 2,081 pins:

.. code-block:: text

   [INFO DRT-0267] cpu time = 14:39:32, elapsed time = 02:50:02, memory = 10775.21 (MB), peak = 11386.48 (MB)
   [INFO ANT-0002] Found 1721 net violations.
   [INFO ANT-0001] Found 2081 pin violations.

Four of the ten shorts are between a signal and a supply rail, one is on the scan-enable tree, and
all lie in the middle channel. At iteration 10 the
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

Counted in 20 um bins of the same database (cells without taps, fill and decap), the route's
worst 200 um square, at (600, 1200) um, is 63.2% full, with 18 of its 100 bins over 80% and 131
pins a bin; the whole hot area is 50.3% full (144 of 1,400 bins over 80%, 112 pins a bin), and the
rest of the core 38.9% (94 pins a bin). The placement's density of 0.5 holds on average, but the
repair buffers and the legaliser pack the middle channel's register and operand logic above it
locally, which is where the route's last workers spend their iterations. Cell padding or a lower
density there, judged at global route and by a short detailed-route probe, is the next step.

A first probe (run 73, scratch, 12 threads) took run 70's setup-repair database, legalised it
with one site of padding on each side of every cell (average displacement 1.1 um, largest
110.8 um), routed it globally from scratch and started a detailed route:

=============================== ======================== ========================
figure                          run 70                   run 73, padded
=============================== ======================== ========================
setup, placement parasitics     -1.029 ns                -1.070 ns
global-route wire               9.6 m (incremental)      10,194,515 um (fresh)
violations, iteration 0         161,357                  152,724
violations, iteration 1         122,294                  110,379
violations, iteration 2         118,690                  106,363
=============================== ======================== ========================

Padding took 5 to 10% off the first iterations. The probe was stopped after its third iteration
to free the cores for the sign-off below, so its effect on the tail is not known, and its fresh
global route (-2.122 ns on its parasitics, before any repair) cannot be set against the stage's
incremental one.

Sign-off of the route before its antenna rounds (run 71)
--------------------------------------------------------

A scratch checkout of 6049c41 took run 70's detailed route (routed_unrepaired.odb, 10 route
violations) as its last ECO database, with no antenna round and no ECO, ran the finish stage on
the main build's partition views (filler, DEF, netlist, three extractions, GDS) and then
``signoff run signoff/chol.toml -j 12`` with every check but drc and mutants (RTL unchanged
since run 66):

.. code-block:: text

   PASS  lock, design, bench (15 of 15), coverage, grid, parasitics, corners, macros, exceptions, sdc, placement
   OPEN  size         1 of 2 items passed
   FAIL  structure    6 of 7 items passed
           fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": u_diag.g_factor_row[6].g_factor_column[0].u_cell_gate.u_cell.CLK, u_write_back.g_buffer[1].g_column[1].u_gate.u_cell_clone26.CLK
   FAIL  crossings    6 of 7 items passed
           fail clocked/func: 4 registers whose clock pin can switch and takes no clock of the SDC: u_diag.g_factor_row[6].g_factor_column[0].entry[12], ...
   FAIL  gatesim      11 of 22 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 53598.000 ns: case 0 tile 0 beat 2: ...
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: ...
   FAIL  equiv        5 of 6 items passed
           fail clocks: 4 of 9361 registers' clocks and edges differ from the synthesised netlist: ...
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row chol:electrical: remove the row
   OPEN  slack        42 of 45 items passed
           fail setup/func/ss_100C_1v60: -2.6274 ns (at least 0), u_diag.factor_step[0]$_DFFE_PN0P_/Q to u_diag.factor_issue_b[16]$_DFF_P_/D; 1725 of 21537 endpoints miss, by 1179 ns in all
           fail setup/shift/ss_100C_1v60: -0.83281 ns (at least 0), core_rst_n to quad_rst_n[1]$_DFF_P_/D; 2 of 21533 endpoints miss, by 1.663 ns in all
           fail recovery/shift/ss_100C_1v60: -0.24813 ns (at least 0), core_rst_n to u_operands.op_ctl_ne[4]$_DFF_PN0_/RESET_B; 38 of 1145 endpoints miss, by 8.074 ns in all
   FAIL  rtl          3 of 6 items passed
   FAIL  constrained  14 of 19 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row chol:clocks: remove the row
   FAIL  antenna      0 of 1 items passed
           fail nets: 1721 nets break an antenna rule: ...

The finish stage's picture (doc/images/chol_routed.png) shows the logic in the middle channel
between the SRAM rows, where the route spent its last iterations, with the west and east
corridors nearly empty. The finish stage counted 72,365 cells without taps and filler (871,233 um2, 15.7% of the core
beside the macros) and a design area of 4,006,776 um2.

What these lines show:

- Two clock gates had their CLK pin on no net, so four registers behind them took no clock. The
  synthesised netlist passes the bench (gatesim's 11 passing items), and the final one fails
  every test from every start; power and ir stop on the same failing workload, and equiv, rtl,
  crossings and constrained fail on the same four registers. equiv finds the logic otherwise
  equal to the synthesised netlist.
- Hold is met in both modes at every corner, and slew, capacitance and fanout meet their limits
  (electrical), as do the clock pins' slews (clocks): the rows chol:electrical and chol:clocks
  cover nothing any more and leave signoff/pending.
- Setup misses by 2.627 ns at 1,725 endpoints (TNS -1,179 ns) on the extracted wires, against
  -1.319 ns (TNS -276.0 ns) at the end of the setup-repair stage on global-route parasitics, and
  -4.203 ns in run 47. The worst path runs in the diagonal unit, from factor_step to
  factor_issue_b. No ECO round had run.
- The antenna rule fails on 1,721 nets, which the antenna rounds were repairing in the main build
  (10,076 diodes in the first round) while this record was written.

The open clock pins (runs 74 and 75)
------------------------------------

A probe of the clock-tree stage (run 74, scratch, 4 threads) counted clock pins on no net after
each step: none after placement, after flow/clock_top.tcl's trunk taps and gate copies, or after
repair_clock_inverters; two after clock_tree_synthesis, the same two to the end of the stage.
The tree builder drops them; why was not traced. flow/clock_top.tcl now connects any such pin
to the register leaf buffer nearest it as the first step after the tree, and stops the stage if
any instance's CLK pin is still on no net. Lifted out and run on the main build's clock-tree
database, that check stops as it should:

.. code-block:: text

   Error: check_open.tcl, 14 clock_top: 2 clock pins on no net after the tree: {u_diag.g_factor_row\[6\].g_factor_column\[0\].u_cell_gate.u_cell/CLK} {u_write_back.g_buffer\[1\].g_column\[1\].u_gate.u_cell_clone26/CLK}

The same probe with the reconnection (run 75, scratch, 8 threads):

.. code-block:: text

   OPENCLK after_cts: 2 {u_diag.g_factor_row\[6\].g_factor_column\[0\].u_cell_gate.u_cell} {u_write_back.g_buffer\[1\].g_column\[1\].u_gate.u_cell_clone26}
   u_write_back.g_buffer\[1\].g_column\[1\].u_gate.u_cell_clone26/CLK was on no net after the tree: now on clkbuf_leaf_127_clock_tree_root_net_regs, 35 um away
   u_diag.g_factor_row\[6\].g_factor_column\[0\].u_cell_gate.u_cell/CLK was on no net after the tree: now on clkbuf_leaf_743_clock_tree_root_net_regs, 21 um away
   OPENCLK after_clock_top_after_tree: 0

The main build's clock tree predates the fix, so the top starts again from its clock tree at the
next build; every stage after it, the detailed route of run 70 included, is rebuilt.

The partition's sign-off at the current RTL (run 76)
----------------------------------------------------

Run 71's levels check failed: the partition's passing sign-off (run 60) was made before the
unload register slice changed rtl/stream_if.sv. ``signoff run signoff/mac_quad.toml -j 10`` ran
again on the main build's partition (run 76), into build/signoff/mac_quad, where the top's levels
check reads it:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mac_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The run 75 probe's stage ended at -0.792 ns (TNS -58.3 ns) with hold at +0.046 ns at ff, against
the main build's -0.844 ns (TNS -71.4 ns) and +0.050 ns.

The antenna round (run 70)
--------------------------

The main build's first antenna round on run 70's route inserted 10,076 diodes for its 1,721 nets,
again with several on nets that already had one:

.. code-block:: text

   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 10076 diodes.

It was stopped before its detailed route, since the clock-tree fix above starts the top again.
Ten thousand diodes in a routed middle channel are the same load that stopped run 69's route, so
the antenna repair still has to change before the top can route in one session: fewer diodes a
net, or the long nets broken by buffers before detailed route. The main build restarted the top
from its clock tree at cc74bbf (run 77), which was running at this stop.

Not run or not finished
-----------------------

- No antenna round, ECO or finish stage of the current netlist has completed in the main build,
  and no whole sign-off of the top has run. Run 71 left out drc and mutants.
- The flat timing, the target checks and the scan shift simulation were not run on the routed
  top.
- Run 73's padding probe stopped after three iterations, and run 72 ran only the placement stage.
