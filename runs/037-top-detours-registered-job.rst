Runs 93 to 97: the top's detours at global route, the registered factor job, and the new build
==============================================================================================

The main build of record 036 (run 89) carried the top at 28a3979 through its clock tree. Its
global-route stage this time ended 5.6 ns worse than run 78's, because the second whole route of
that stage sent critical nets round the SRAM rows (run 93). The build was stopped before its
detailed route. The diagonal unit's worst paths were shortened in the RTL (0764bcb, runs 95 and
96), the top's global route got a script of its own that routes the whole design a second time
only where an incremental route left a gcell over (3e530c2), and the top started again from
synthesis on both (run 97).

The top's global route at 28a3979 (run 93)
------------------------------------------

``make finish LEVEL=chol BUILD_DIR=build/chol NUM_THREADS=12``, restarted at the global-route
stage on the clock-tree database of run 89:

=============================================== ==================================
point                                           run 93
=============================================== ==================================
clock-tree stage (run 89)                       -0.649 ns (TNS -39.4 ns)
first whole route, before repair                -14.058 ns (TNS -3,285.3 ns), 0
                                                gcells over, 10,021,746 um
after the slew and capacitance repair           -5.559 ns
after the hold repair                           -5.559 ns, hold +0.048 ns
second whole route                              -14.338 ns, 194 slew and 22
                                                capacitance pins over, 10,154,895 um
after its repair (end of the stage)             -7.855 ns (TNS -1,612.3 ns)
setup-repair stage                              -7.853 to -5.927 ns (TNS -1,475.1 ns)
=============================================== ==================================

Run 78 ended the same stage at -2.181 ns. The worst path, u_diag.factor_step[0] to
u_diag.next_row[3], passes three chains of four or five buf_16 wire buffers. Every logic cell on it
lies within x = 1,439 to 1,616 um and y = 949 to 1,490 um of the middle channel, but the nets were
routed far outside it. _04103_ runs from _44862_ at (1,571.8, 1,395.4) to loads at (1,501.4,
949.3) and (1,593.0, 965.6), and its repair buffers stand at (1,393.8, 1,452.5), (1,139.0,
2,176.0), (479.8, 1,895.8), (521.2, 900.3) and (1,134.4, 462.4): north over bank 0 into the north
channel, down the west corridor, east along the south channel and up through the gap beside
bank 2. _30295_ and _03864_ take similar loops. The stage's incremental routes had left no gcell
over (none wrote a congestion report), and the second whole route, which exists only to clear such
gcells for the detailed route, turned -5.559 ns into -7.855 ns.

The stage was stopped at the start of its detailed route, since the route would have carried
those loops.

Congestion of the clock-tree database (run 94, probes)
------------------------------------------------------

The same database routed once with no rip-up iterations (``-congestion_iterations 0
-allow_congestion``, 3 threads) leaves 61,530 gcell overflows, 32,095 on met2 and 28,675 on met4,
for 8,801,612 um of wire and -1.407 ns before repair. Nearly all of it is vertical: over all six
SRAMs and across the middle channel between x = 500 and 2,500 um, most of all in its centre.
Horizontal overflow is 712 in all. The rip-up iterations remove it by sending nets round the SRAM
rows, 14% more wire.

Timing-critical nets given preference in the rip-up (``-critical_nets_percentage``), on the
first whole route:

=============================== ======================= ==============
percentage                      before repair           wire
=============================== ======================= ==============
0 (the flow's, run 93)          -14.058 ns              10,021,746 um
10                              -14.058 ns              10,021,746 um
30                              -15.723 ns              10,223,426 um
=============================== ======================= ==============

Neither helped, and the option is not used.

The diagonal unit's factor job (runs 95 and 96)
-----------------------------------------------

The top's worst paths, here and in every earlier sign-off, start at the factor sequencer's state.
Its job was combinational: it decoded ``factor_step``, looked up ``written`` at the next two rows,
compared the root and inverse counts and took an eight-way priority, and the row selects of the
issue operands, the addend select and the step-end logic all waited for it. 0764bcb registers the
job. Its next value is the same priority applied to the state that the sequencer takes at the
edge, formed once without and once with a step issue. The scale exponent offset and the scale
addend decode lose an adder each, and diag_factor registers the scaled factor entry that goes to
every row of the factor store.

A scratch study (run 95) traced every port of diag_unit in all eleven bench runs, cycle by cycle:
the traces before and after are identical. Synthesis and placement in a scratch build, on the same
floorplan and partition views:

=============================== ======================== ========================
figure                          28a3979                  0764bcb
=============================== ======================== ========================
synthesized cells               54,213                   54,389
placement, ss, ideal clocks     -1.223 ns (TNS -612.3)   -0.281 ns (TNS -0.973)
failing endpoints               1,183                    24
into factor_issue_a, no wires   31 cells deep            21 cells deep
=============================== ======================== ========================

``signoff run signoff/chol.toml --only lock,design,bench,coverage,mutants -j 3`` on 0764bcb (run
96, scratch checkout):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 831 s
   figures: bench_factor_cycles=3521 bench_update_cycles=32

The mutants are those of run 66, 27 of 30 and 19 of 20 caught, with the same four survivors. The
job register repeats the sequencer's next-state rules, so diag_unit carries a simulation-only
check of the register against the priority rules on the current state, which stops the bench.
A copy without the chain entry's arrival in the next value after an issue stops all eleven runs:

.. code-block:: text

   [3642000] %Fatal: diag_unit.sv:1267: Assertion failed in chol_tb.dut.u_diag: diag_unit job 4 where the priority rules give 3

A copy that swaps the last two priorities of the next value passes the bench unchanged, with
3,521 cycles. That case does not arise in the bench. The study's own reference comparison found
no difference in any run, and no formal proof of the register against the rules was attempted.

The new build (run 97)
----------------------

``make cts LEVEL=chol BUILD_DIR=build/chol NUM_THREADS=12`` at 0764bcb, then ``make finish`` with
the same settings at 3e530c2 (the top's own global-route script):

=============================== ======================================
point                           run 97
=============================== ======================================
synthesis                       54,389 cells
global placement                957 s
placement                       -0.281 ns (TNS -0.973 ns), 619 s
clock-tree stage                -0.416 ns (TNS -0.843 ns), hold +0.048
                                ns at ff, skew 0.949 ns by the flow's
                                report
first whole route               stopped after 97 rip-up iterations with
                                8 gcells over by one track (GRT-0230,
                                then GRT-0116), 10,163,575 um
=============================== ======================================

The main build's placement repeats the scratch placement of run 95 to the picosecond. Its
placed database passes the floorplan check in database mode (181 pins on their sides, 12 of 12
chains through 9,378 scan flops, every macro and halo).

The eight gcells left over all lie between x = 1,614 and 2,001 um and y = 1,145 and 1,518 um,
four horizontal and four vertical. The same clock-tree database routed with no rip-up (run 94's
probe, 3 threads) leaves 67,444 overflows against 61,530 on run 89's, for 8,233,563 um of wire
against 8,801,612: the new placement is tighter, and its worst crowding has moved from the
channel's centre to its north centre, below panel 0, where the no-rip-up route also put the most
met3 and met4 overflow. dab9dcc keeps back no met3 or met4 capacity in x = 1,550 to 2,050 um,
y = 1,100 to 1,550 um at global route and in the setup-repair stage's routes, in place of 0.1 and
0.05, and the stage started again on the same clock-tree database.
