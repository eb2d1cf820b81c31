Runs 43, 45 and 47: the top routed at 0.5, its clock gates copied, and its first sign-off
=========================================================================================

The top on the 3298.2 x 2638.4 um die (bea4eb1), in scratch checkouts. Run 43 placed it at a
density of 0.5 in place of 0.6 and went through the global-route stage (record 026). Its detailed
route, left at two iterations in that record, ran here to the end. Run 45 rebuilt the clock tree
on run 43's placement with clock gates copied by location and a trunk for the ring clock. Run 47
took run 43's routed database through the finish stage and ``signoff run``.

Detailed route at 0.5 (run 43, 7 threads)
-----------------------------------------

``detailed_route`` from run 43's global-route database, with the flow's settings (64 iterations
at most), and no antenna rounds:

=========== ============ ========= =========== ============ =========
iteration   violations   minutes   iteration   violations   minutes
=========== ============ ========= =========== ============ =========
0           115,822      15.0      9           1,291        7.6
1           85,861       14.6      10          469          4.7
2           81,131       14.6      11          313          4.5
3           27,916       19.7      12          166          4.7
4           10,693       8.8       13          152          6.4
5           5,756        6.1       16          47           0.5
6           3,848        5.3       22          3            5.2
7           2,707        5.2       27          1            1.9
8           1,784        5.5       29          0            2.4
=========== ============ ========= =========== ============ =========

The route converged: 0 violations after 30 iterations and about 2 h 30 min, 6,859,705 um of wire
and 649,919 vias. At 0.6 (run 40) the first two iterations had left 96,184 and 75,686, and the
drop at the fourth iteration that the partition's routes show was never reached. The top's
route is therefore not bound by its die any more, and place_density 0.5 went into
flow/settings/chol.tcl (59e8683).

Clock gates copied by location (run 45, 2 threads)
--------------------------------------------------

After run 43's tree the latest top sinks were the write-back registers behind their clock gates:
each gate drives 128 registers spread along the SRAM band through a tree of its own, which
arrived 0.6 to 0.8 ns after the register tree even with the gate hoisted one level up:

.. code-block:: text

   u_write_back.u_bank_gate.u_cell/CLK from clkbuf_leaf_12_clock_tree_root to clknet_1_1_0_clock_tree_root, its tree 6.301 ns against registers 5.523 ns

flow/clock_top.tcl now splits a gate with more than 16 registers, or with registers spread over
more than 400 um of half perimeter, into copies with the same inputs, one for each group that
bisection by location gives, each placed at its group's centre and driving its group straight.
By count alone (240 copies) one gate of 16 factor registers spread across the diagonal unit
drove them at 1.51 ns against the 1.5 ns slew limit; with the span as well, 780 copies of 112
gates. At 150 um the rule made 2,336 copies and was not run to the end.

The tree builder also moved the ring clock's root buffer to the root of the tree that it builds
below it, beside the ring registers at (2233.8, 1670.1) um, 2.2 mm from the ring_clk pin, so that
the pin's net carried 2.85 ns of slew. After the tree the buffer goes back beside the pin, and a
trunk of clkbuf_16 every 1000 um runs south along the west corridor and east along the middle
channel to the tree's root (2 buffers).

================================= ======================= ======================= =======================
after the clock-tree stage, ss     run 43                  run 45, count only      run 45, count and span
================================= ======================= ======================= =======================
copies of clock gates              0                       240                     780
top sinks, rise (ns)               5.020 to 6.078          4.920 to 5.887          4.966 to 5.903
skew (ns)                          1.058                   0.967                   0.938
setup after repair (ns)            -1.268, TNS -43.5       -1.146, TNS -47.0       -0.954, TNS -28.2
hold at ff after repair (ns)       +0.050                  +0.050                  +0.048
slew, capacitance pins over        2 (ring_clk 2.85 ns)    18 (1.51 ns)            0
design area (um2)                  3,769,066               --                      3,776,240
================================= ======================= ======================= =======================

The latest sink is now an SRAM clock pin (u_banks.u_panel1.u_macro/clk0 at 5.903 ns), within the
6.0 ns limit on estimated wires. The top's registers are padded to the partitions' mean arrival
(5.431 to 5.665 ns), so the partition branch now sets the top's insertion. The skew stays over
0.7 ns: the earliest sinks (4.966 ns) sit in groups whose mean was padded to the window while
their own spread stays. These figures are on placement parasitics and were not routed.

First sign-off of a routed top (run 47, scratch)
------------------------------------------------

A scratch checkout of be94021 took run 43's routed database as its ECO database, with no antenna
round and no ECO, and ran the finish stage on views of the partition from run 42's database:
0 route violations, 579 antenna violations, 74,049 cells without taps and filler (672,461 um2,
12.2% of the core beside the macros), design area 3,808,004 um2, a GDS of 230 MB. The first
``signoff run signoff/chol.toml`` stopped in every check that reads the netlist:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 29 s
           error run: yosys exited with 1: .../layout/final.v:217415: ERROR: Cannot add cell `\clock_delay_0_0' because a signal with the same name was already created

flow/clock_top.tcl named each clock buffer and its output net alike, and a Verilog module gives
instances and nets one name space. The nets now take a ``_net`` suffix (aefa2e2). In the scratch,
the 342 nets named like an instance were renamed the same way in the routed database, the finish
stage ran again, and so did ``signoff run`` (6 jobs):

.. code-block:: text

   OPEN  size         1 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": load_tlast
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 47 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.stages[1] (core_clk), ring_rst_n (asynchronous) to u_ring.u_ring_reset.stages[1] (ring_clk), u_ctrl.core_ready (core_clk) to u_ring.u_core_ready_sync.stages[0] (ring_clk) and 11 more.
   FAIL  antenna      0 of 1 items passed
           fail nets: 579 nets break an antenna rule: _00087_ on met3 at u_seq.grid_ready_q[5]$_DFF_PN0_/D (ratio 1024.83, at most 400.00)
   FAIL  electrical   9 of 19 items passed
           fail slew/func/ss_100C_1v60: 2794 pins over; worst u_diag.dot_kind[0]$_DFFE_PN0P_/D 3.916 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 170 pins over; worst _51322_/Y 384.3 fF (at most 184)
           fail slew/func/tt_025C_1v80: 222 pins over; worst u_quad_se/core_clk 5.154 ns (at most 1.5)
   OPEN  slack        37 of 45 items passed
           fail setup/func/ss_100C_1v60: -4.2031 ns (at least 0), u_diag.l_written$_DFFE_PN0P_/Q to u_diag.factor_issue_a[19]$_DFF_P_/D; 2335 of 19457 endpoints miss, by 2120 ns in all
           fail hold/func/ff_n40C_1v95: -0.031795 ns (at least 0), u_diag.top_result[8]$_DFF_P_/Q to u_diag.exponent[6]$_DFF_P_/SCD; 2 of 19445 endpoints miss
           fail hold/func/tt_025C_1v80: -2.5218 ns (at least 0), quad_scan_in[3]$_DFF_P_/Q to u_quad_ne/scan_in[1]; 448 of 19445 endpoints miss
           fail recovery/shift/ss_100C_1v60: -0.34366 ns (at least 0), core_rst_n to u_diag.exp_wdata[1]$_DFFE_PN0P_/RESET_B; 153 of 1143 endpoints miss
   FAIL  lvs          11 of 12 items passed
           fail macro/mac_quad: 187 faults at the macro's edge: the LEF pin op_a[0] has no met2 under it, the LEF pin op_a[10] has no met2 under it
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 963.05 ps (at most 150), u_diag.exponent[6]$_DFF_P_/CLK; 5158 of 9295 pins over
   PASS  constrained, exceptions, sdc, placement, grid, parasitics, corners, bench, coverage, design

What it shows, read from these lines and not traced further in this run:

- Setup is 2.6 ns worse than the global-route stage's estimate (-1.641 ns), with no repair on the
  extracted wires. The worst paths stay in the diagonal unit.
- The scratch took the partition's views from run 43's checkout, which were written from an earlier
  placed database of the partition, and its GDS from run 42's database. They disagree: the views'
  pin op_a[0] lies at x = 155.64 um and the GDS's at 102.35 um, so lvs found 187 faults at the
  partition's edge (``the LEF pin op_a[0] has no met2 under it``), and the tt view's clock pin
  carries 4,992 fF, which gives the partition clock pins 5.15 ns of slew and the 448 hold misses at
  tt. The main build writes views and GDS from one final database, one corner a session.
- The clock-pin slew bound of 150 ps at tt is missed at more than half of the top's clock pins:
  the top's register tree uses clusters of 40 sinks within 150 um. This tree is run 43's, without
  the copied clock gates.
- load_tlast has no reader by design (interface specification, Streams), and is now listed under
  [[allow]] in signoff/chol.toml with that reason. The crossings need entries whose schemes are
  checked against the design; the reset synchronizers and the ring's core_ready synchronizer are
  among them, and the tool could not name the scheme of the ring's setup and status words.
- The antenna misses follow from the probe, which ran no antenna rounds.
- Later in the same run, rtl failed: 1,676 of 9,213 registers' next states differ from the RTL,
  and 143 RTL registers have no partner. The scratch's netlist was synthesized for run 43 from an
  earlier RTL than the be94021 checkout that the sign-off read; the main build synthesized the top
  again from the current RTL (run 49). ir and mutants passed.
- drc passed after 3,028 s, with the SRAMs and the partition as black boxes and density not
  checked. levels failed because run 42's sign-off of the partition, which the scratch named, had
  failed, and record because a scratch run does not record. The run's last line:

  .. code-block:: text

     SIGNOFF FAIL chol (not signed off): 18 passed; failed: rtl, structure, crossings, antenna, lvs, clocks, electrical, levels, record; open: size, slack,

The main build of the top to global route (run 49, 8 threads)
--------------------------------------------------------------

``make global_route LEVEL=chol`` at aefa2e2, on the partition's views of run 46's database,
synthesized the top again from the current RTL and ran every stage to global route (placement
777 s, clock tree 613 s, global route 1,292 s):

- clock tree: 815 copies of 112 clock gates, the ring clock's root beside its pin with 2 trunk
  buffers, the top's registers padded from 5.454 to 5.703 ns to meet the partitions' registers at
  about 5.824 ns; the top's sinks at 4.989 to 5.945 ns at ss (skew 0.956 ns); after repair -0.502 ns
  (TNS -4.9 ns) at ss and +0.050 ns at ff, with no slew, capacitance or fanout pin over.
- global route: no gcell over, 23.73% of the capacity in use, 8,293,192 um of wire; -1.569 ns (TNS
  -535.6 ns) at ss after the stage's last repair, hold +0.047 ns at ff; the sinks at 4.647 to
  5.551 ns on the global route's parasitics (skew 0.904 ns). The stage's antenna repair inserted
  jumpers and diodes in five rounds (8,322 diodes in the first). Design area 3,796,971 um2.

The partition's views changed under it with run 50, so its floorplan stage and everything after
are stale, and the top was not detail-routed in the main build at this stop.

After run 50 changed the partition's views, ``make global_route LEVEL=chol`` (run 52) found the
top's stages up to placement up to date (the slow view and the abstract, their inputs, had not
changed) and ran the clock tree again on the new fast view: the same 815 copies and 4.989 to
5.945 ns at ss, with the partitions' registers at about 5.825 ns. Its global route gave the same
figures as run 49: no gcell over, 23.73% in use, -1.569 ns (TNS -535.6 ns) at ss and +0.047 ns at
ff, design area 3,796,971 um2. The main build's top now stands at global route on the partition's
final views, and its detailed route is the next stage.
