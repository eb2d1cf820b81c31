Runs 53 and 57 to 60: the top's main-build route, its antenna round, and a tree for clock slew
==============================================================================================

Run 53 took the main build's top from its global-route stage (run 52, on run 50's partition views)
through the detail-route stage, at 10 threads beside other jobs. Run 58 rebuilt the top's clock
tree in a scratch checkout, so that every clock pin meets the sign-off's 150 ps slew limit at tt.

Detailed route of the main build (run 53)
-----------------------------------------

The route converged as run 43's had, though more slowly at its tail, where one worker held
several iterations for 10 to 38 minutes:

=========== ============ =========== ============
iteration   violations   iteration   violations
=========== ============ =========== ============
0           119,705      12          354
1           87,806       14          100
3           13,231       18          59
6           3,688        27          7
9           1,026        32          2
11          465          34          0
=========== ============ =========== ============

0 violations after 35 iterations and 3 h 45 min, 7,133,617 um of wire and 670,806 vias. The
stage's antenna check then found more than the global-route stage's five rounds of diodes and
jumpers had left (117 violations on the estimate):

.. code-block:: text

   [INFO ANT-0002] Found 694 net violations.
   [INFO ANT-0001] Found 852 pin violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 5117 diodes.
   Total cells:                    2874
   Diamond Move Success:           2874 (100.00%)

Legalising the 5,117 diodes moved 2,874 cells, and the antenna round's route stood at 75,803
violations after 60% of its first iteration. At the pace of the first route that round alone
would have taken hours, with up to two more after it, and the stage writes its database only at
its end. The stage was stopped, so the routed database is lost. Two things follow for the top:

- The route must be kept before any antenna round, so that a round can start again from it.
- Antenna rounds after the detailed route must not move thousands of cells. The top's long nets
  need fewer violations before the route, for example by buffering long wires, or diodes that do
  not displace placed cells.

Neither is in the flow yet. Both change scripts that the partition's stages read as well, so
they go in as steps of the top's own.

Clock tree for the clock-pin slew limit (run 58, scratch)
---------------------------------------------------------

The tree of run 52 left 7,327 clock pins over 150 ps at tt on placement parasitics (worst
489 ps). Placement parasitics read a median 7% and up to 23% under the routed ones (run 47's
register clock pins), so the tree was built for 130 ps at tt. Trials on the main build's
placement at 2 threads each, with placement parasitics (insertion is the late arrival range of the
top's sinks at ss):

=========================================== ============ ================== ========= ============ ========
trial                                       clock cells  tt worst, >150 ps  ss >150   insertion    setup
=========================================== ============ ================== ========= ============ ========
run 52's tree (40 within 150 um, clkbuf_16  2,606        489 ps, 7,327      9,541     5.52-5.95    -0.502
every 1000 um)
8 within 60, fanout 8, gate copies 16       8,829        396 ps, 204        524       6.86-7.27    -0.821
within 200 um with a buffer, clkbuf_16
every 450 um
same, trunk of clkinv_16 pairs              8,831        396 ps, 209        516       5.65-6.06    -0.703
branch buffers copied, SRAM repeaters       8,498        260 ps, 49         696       5.29-5.72    -0.586
trunk built after the tree, copy limit      8,717        174 ps, 8          346       5.32-5.76    -0.703
0.19 ns
roots copied in three rounds, each buffer   8,739        175 ps, 8          343       5.14-5.58    -0.513
moved once (committed, 6b23290)
=========================================== ============ ================== ========= ============ ========

The committed tree has chains of clkinv_16 no more than 450 um apart for the trunk and the
partition H-tree (an inverter stage takes 0.2 ns at ss against 0.35 to 0.5 ns for a clkbuf_16),
built after the tree because the tree builder's repair_clock_inverters moves every inverter to its
load. Registers are clustered 8 within 60 um and grouped again by 3, under a fanout limit of 8
while the tree is built; at the builder's own stop of 15, one last-level branch drove 13 leaf
buffers over 1,172 um. Gate copies hold 16 registers within 200 um and drive them through a
clkbuf_16, each SRAM clock pin has repeaters of its own, and branch buffers whose loads see more
than 0.19 ns at ss are copied toward their far half, for up to eight rounds. A copy limit of
0.15 ns brought the pins over 150 ps at ss to 46 to 67, but overloaded the centre tap and cost up
to 0.1 ns of insertion and skew.

Skew by the flow's report stays at 0.924 ns against 0.7 ns, about 0.5 ns of it from the early and
late derates. 16 pins stay over 130 ps at tt, on five nets near the tops of the register and gate
trees that ran out of copy rounds, and 343 pins over 150 ps at ss. The tree has not been routed.

The partition in the main build (run 60)
----------------------------------------

The top's route of run 53 stood on run 50's views, which the partition's two-round ECO replaces.
With that route stopped, the main build's partition became run 54's database (copied from the
scratch build, its layer table written again for the main build's folder and its GDS streamed
again), and the top starts again from its floorplan on those views (run 59). ``signoff run
signoff/mac_quad.toml -j 3`` on the main build, into build/signoff/mac_quad where the top's levels
check reads it (run 60):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mac_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The record check found every figure equal to runs/signoff.csv, which run 56 wrote.

The top from its floorplan (run 59)
-----------------------------------

``make global_route LEVEL=chol NUM_THREADS=10`` at ffba686, on the partition's final views, with
the new tree and the 50% antenna and repair margins of the global-route stage:

=================================== =================================================
stage                               result
=================================== =================================================
global placement                    1,242 s
placement                           -0.994 ns (TNS -12.2 ns) at ss, 841 s
clock tree                          -0.513 ns (TNS -5.07 ns), hold +0.050 ns at ff,
                                    sinks 4.653 to 5.576 ns, skew 0.924 ns, 46% of
                                    the core, 1,207 s
global route, first pass            0 overflow, 24.82% of the capacity in use
=================================== =================================================

The clock-tree stage gave the scratch trial's figures exactly. Before its repair, the global
route's parasitics gave -4.247 ns (TNS -932.7 ns) and one pin at 5.15 ns of slew. The repair at a
50% margin found 4,578 slew violations and inserted 1,458 buffers in 1,146 nets:

.. code-block:: text

   global route after repair_design: setup -3.506 ns, hold 0.028 ns
   global route after repair_hold: setup -3.506 ns, hold 0.050 ns

Run 52 ended the same stage at -1.569 ns with the earlier tree and a 20% margin. The paths behind
the -3.506 ns were not read before this stop, while the stage's final route, its last repair and
its antenna rounds were still running.

Clean build (run 57)
--------------------

``make signoff`` from a clean clone of af0dbb4, with 2 threads and an empty HOME, rebuilt the
partition from its sources. Synthesis took 23 s, global placement 190 s, global route 746 s. The
detailed route reached 0 violations after 16 iterations and 4 h 2 min at 2 threads. Its antenna
check then found 33 nets over, 107 diodes went in, and the antenna round's route began at 30,244
violations. It was still in that round at this stop, so no level had reached ``signoff run``.
