Runs 89 to 92: the read-only registers after a reset, the floorplan targets, and the rebuild
============================================================================================

The build machine of this record held none of the earlier builds: build/ was empty, so run 85's
route and every database before it were gone. The partition and the top are rebuilt from their
sources (run 89). The RTL of the top changed in the register ring node (29c6471 and 28a3979), so
the top's next build starts from synthesis in any case, together with 7037749 (-nofsm).

The read-only registers after a reset (runs 90 and 91)
------------------------------------------------------

STATUS bit 3 (core in reset) followed core_ready through a two-flop synchronizer, while bits 0
to 2, FAIL_COLUMN and UPDATE_GAP came from the status handshake. After a ring reset the first frame
that the node takes read STATUS as 0x00, and during a held core reset the registers kept the failed
status until the core had been out of reset for 0.3 to 0.6 us. 29c6471 holds the ring-side copies
at their reset values while the ring side sees core_ready low and keeps bit 3 at 1 after a ring
reset until the first status word has crossed. A probe of the documents' bounds then showed one
more mixed read after every core reset: bit 3 changed one ring edge before the fields it clears.
28a3979 registers bit 3 so that both change at the same edge.

The bench's new cases, on each RTL (scratch copies of the RTL, Verilator as the sign-off builds
the bench, both MAC_COLS settings):

=================================== =============================== =============== ===========
case                                3c7439f                         29c6471         28a3979
=================================== =============================== =============== ===========
ring reset of an idle, done core,   fails at all six phases:        passes          passes
first frame after it (ring_reset)   STATUS 0x00 about 350 ns after
                                    the reset edge
2 us core reset after a failed      fails: 0x0A, 0x18 and           passes          passes
pivot, reads in turn (core_reset)   UPDATE_GAP unchanged during
                                    the reset
17 core resets swept against        not run                         fails: 5 reads  passes
back-to-back STATUS reads                                           of 0x0A at
(core_reset)                                                        MAC_COLS = 1,
                                                                    4 at 2
=================================== =============================== =============== ===========

.. code-block:: text

   BENCH FAIL at 14142.337 ns: first frame after a ring reset at phase 0: register 3 reads 00 350 ns after the reset edge, expected 08 or 01
   BENCH FAIL at 1561792.337 ns: core reset 3 core cycles into the STATUS reads: register 3 reads 0a 153 ns after the reset edge, expected 02 or 08

``signoff run signoff/chol.toml --only lock,design,bench,coverage,mutants -j 4`` on 29c6471 (run
90) and ``-j 3`` on 28a3979 (run 91) both pass, with the same survivors as run 66 (27 of 30 drawn
mutants, 19 of 20 in control logic) and the same figures:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 754 s
   figures: bench_factor_cycles=3521 bench_update_cycles=32

The bench check took 42 s before these cases and 50 to 61 s after them on a machine loaded by the
partition's route; the new cases add about 170 us of simulated time to the core_reset and
ring_reset runs, about 1 s of wall time for the sweep alone. The 40 s that the check asks for was
already exceeded.

The bounds in the interface specification (Setup registers, Resets) were measured by a probe bench
in scratch, which swept the clock phase with a ring period of 50.003 ns (1,000 resets for each of
three seeds): first setup copy in force at most 264 ns after core_rst_n rises, reset values in
force in an idle core at most 459 ns after ring_rst_n rises, and the first status word at most
400 ns after it, all within 16 ring cycles (800 ns). The same bench with an irq probe counted 4
core cycles from entering the finished state to unload_tvalid in all 448 cases.

The floorplan targets
---------------------

The floorplan check read its targets from the flow settings that it checked, so an edit of the
top's settings that moved ring_out_* to the west end of the north edge passed. 72b34fb gives each
level a targets file (flow/targets) that no flow stage reads. In scratch and in the local CI run:

.. code-block:: text

   ok   pin_sides     settings top 0.955 to 0.994 for ring_out_data ring_out_valid, target top 0.9 to 1
   FAIL pin_sides     settings top 0.05 to 0.089 for ring_out_data ring_out_valid, target top 0.9 to 1, off: ring_out_data ring_out_valid
   ok   utilization   50.2% of the core beside the macros at the start of placement, target 45 to 55%
   ok   scan_chains   2 of 2 chains, 2775 of 2775 scan flops on them

The first two lines are the top's settings and the bad input, the last two the partition's placed
database of run 89. The check had also stopped on the hold buffers that the clock-tree stage puts
on the partition's chains; the trace now passes through them. On the top's placed database of run
89 every item passes:

.. code-block:: text

   ok   pin_sides     181 pins, 0 off their side or range
   ok   pin_sides     0 pins not in the targets
   ok   scan_chains   12 of 12 chains, 9355 of 9355 scan flops on them

The rebuild (run 89)
--------------------

``make views LEVEL=mac_quad NUM_THREADS=8`` at 3c7439f, in the main build. The partition's
synthesis reads every RTL file, so it ran again after the ring node changed, and wrote the same
netlist: every later stage was up to date. The stages before detailed route took 10 minutes. The detailed
route took 2 h 38 min: the main route reached 0 violations at its 26th iteration, and three
antenna rounds (107 diodes in the first) each routed again to 0:

=========== ======================================================================
route       violations after each iteration
=========== ======================================================================
main        30,244, 23,423, 21,244, 8,118, 3,470, 1,964, ... 86, 47, 32, 8, 1, 1, 1, 0
round 1     9,089, 3,842, 3,235, 1,843, 989, ... 51, 36, 2, 1, 1, 1, 0
round 2     3,501, 1,511, 1,206, 565, ... 61, 15, 0
round 3     1,489, 429, 321, 65, 44, 6, 0
=========== ======================================================================

0 nets over the antenna rule after the stage. The first ECO round found no setup or hold
violation and repaired 14 capacitance pins (66 cells resized, 15 buffers).

The second round routed its changes to 0 violations, and the final report gives +0.166 ns at ss
and +0.074 ns at ff. The stages took 41 min (first ECO round, most of it routing) and 5 min
(second round); the partition from synthesis to its views took 3 h 36 min. The partition has
26,883 placed cells without taps, as in run 76.

The partition's sign-off (run 92)
---------------------------------

``signoff run signoff/mac_quad.toml -j 3`` on the main build, at 28a3979:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=25801 ... cell_area_um2=2.0707e+05 ... setup_slack_ns=0.16633 hold_slack_ns=0.071893 ...
   SIGNOFF PASS mac_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The rebuild repeats run 56's figures, and the record check passes against runs/signoff.csv.

The top from synthesis (run 89)
-------------------------------

``make finish LEVEL=chol BUILD_DIR=build/chol NUM_THREADS=12`` started on the new partition views
at 00:15, with the RTL and settings of 28a3979. Synthesis gives 54,213 cells (54,263 at 7037749;
the ring node's change and -nofsm). The stages so far:

============================= =========== ================================================
stage                         minutes     end
============================= =========== ================================================
synthesis                     1           54,213 cells
global placement              12
placement and repair          7           -1.223 ns (TNS -612.3 ns), ideal clocks, 0
                                          placement failures
clock tree                    21          -0.649 ns (TNS -39.4 ns) after its repair, hold
                                          +0.324 ns at ss, placement parasitics
============================= =========== ================================================

Global route was running when this record was written. The make continues through the setup
repair stage, the detailed route, the antenna stage, the ECO rounds and the finish stage, which
at run 85's pace take about six hours more.

What was not run
----------------

The floorplan check on the final databases, and the top's flat timing, scan shift and sign-off: no
route of the current top exists. The held core reset follows pivot.hex's 64-state case, which
fails in column 24, and no 40-state case with a failure in column 20 (SIZE 5, ISSUE_GAP 3), since
no case file holds one. The mixture of UPDATE_GAP with the other fields is swept only for STATUS;
UPDATE_GAP is read in turn during the held reset.
