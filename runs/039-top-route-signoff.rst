Runs 101 to 105: the current top routed, taken to its finish stage and signed off as it stands
=============================================================================================

The top at 1e53deb (run 100) ended its setup-repair stage at -0.373 ns on global-route parasitics.
Its detailed route was run again from that database (run 101), because the first one did not
outlast its session. The routed database went two ways: into a scratch checkout of 8486f99,
where it was taken through the finish stage as it stood, with no antenna round and no ECO, and
signed off (run 102), and into the main build, where the antenna round started (run 103).

The detailed route (run 101)
----------------------------

``make detail_route LEVEL=chol BUILD_DIR=build/chol NUM_THREADS=14`` in the scratch checkout of
run 100, from its setup-repair database. Every iteration's violation count repeats run 100's
to the last digit (166,706 after the first, 1,040 and 874 after the 14th and 15th), so the route
is the same route, run to its end:

=============================== =====================================
figure                          run 101
=============================== =====================================
iterations                      17 passes (``-droute_end_iter 16``)
violations after the last       595: 374 shorts, 219 metal spacing, 1
                                NS metal, 1 min hole; 507 on met1, 84
                                on met2, 3 on met4, 1 on met3
where                           the middle channel: 103 in the 100 um
                                square at x = 2,000, y = 1,100 um,
                                100 at x = 1,700, y = 1,200 um, and 376
                                more between y = 1,100 and 1,400 um
wire                            7,728,319 um, 732,681 vias
antenna (router's check)        1,716 nets, 2,160 pins
time                            4 h 31 min (22 h 47 min of CPU)
=============================== =====================================

The late passes ran on one worker for 16 to 32 minutes each, in the crowded squares of the
diagonal unit's logic. The shorts are met1 pin access among its cells.

Finish and sign-off without antenna round or ECO (run 102)
----------------------------------------------------------

A clean clone of 8486f99 with the routed database copied in as ``eco2.odb``, the partition's build
linked from the main build, and ``make -o eco finish LEVEL=chol BUILD_DIR=build/chol
NUM_THREADS=6``: the finish stage, GDS and the two corner reports took 6 minutes. The flow's own
report on the extracted parasitics: setup -1.654 ns (TNS -586.8 ns) at ss, hold -0.013 ns at ff,
71,632 cells without taps and filler, 3.99 mm2 of design area.

``signoff run signoff/chol.toml --only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record -j 6``
(drc and mutants left out, as in run 80; mutants run in CI):

.. code-block:: text

   OPEN  size         1 of 2 items passed
           fail cells: 51564 cells (at most 45000), buffers and ties aside; 30000 planned
   OPEN  antenna      0 of 1 items passed
           fail nets: 1716 nets break an antenna rule
   OPEN  slack        42 of 45 items passed
           fail setup/func/ss_100C_1v60: -1.6545 ns (at least 0), u_diag.factor_phase[0]$_DFFE_PN0P_/Q
             to u_diag.factor_issue_b[11]$_DFF_P_/D; 624 of 21715 endpoints miss, by 300.8 ns in all
           fail setup/shift/ss_100C_1v60: -0.77843 ns (at least 0), core_rst_n to
             quad_rst_n[3]$_DFF_P_/D; 2 of 21713 endpoints miss, by 1.553 ns in all
           fail recovery/shift/ss_100C_1v60: -0.70583 ns (at least 0), core_rst_n to
             u_operands.op_ctl_se[15]$_DFF_PN0_/RESET_B; 233 of 1142 endpoints miss, by 72.8 ns in all
   OPEN  rtl          4 of 6 items passed
           fail registers: 1398 of 9341 registers' next states differ from the RTL
           fail macros: 6 of 818 macro inputs differ from the RTL
   PASS  ir           2 of 2 items passed
   OPEN  lvs          11 of 12 items passed
           fail shorts: 54 shorts
   OPEN  routing      4 of 13 items passed
           (met1 293 shorts and 176 spacing, met2 44 shorts and 38 spacing, met3 1 short, met4 3
           shorts, met2 1 min hole and 1 NS metal; 131 shorts)
   FAIL  levels       0 of 1 items passed, 0 s
           fail mac_quad: build/signoff/mac_quad/report.json says PASS, but changed since:
             rtl/diag_factor.sv, rtl/diag_unit.sv
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_factor_cycles=3521 bench_update_cycles=32 synth_cells=54379
     wire_length_um=7.7283e+06 power_mw=268.42 period_ns=12 setup_slack_ns=-1.6545
     hold_slack_ns=0.034589
   SIGNOFF FAIL chol (not signed off): 21 passed; failed: levels; open: size, rtl, routing,
     antenna, lvs, slack, record; not applicable: frozen, rebuilt, faults; not run: mutants, drc

Against run 80 (c306bc5's route, also before any antenna round or ECO), setup at ss in func
mode went from -2.698 ns at 1,199 endpoints (TNS -782 ns) to -1.654 ns at 624 (TNS -300.8 ns),
the router's violations from 295 to 595, and nets over the antenna rule from 1,711 to 1,716.
Hold at ff now passes in sign-off (worst +0.035 ns in both modes; the flow's own report reads
-0.013 ns). The worst setup path still starts at the factor sequencer's state and ends at an
issue operand register of the diagonal unit.

The rtl check still cannot pair every register: 1,398 of 9,341 registers' next states and 6 of
818 SRAM inputs differ from the RTL, with 70 RTL registers and 59 netlist registers left without
a partner (among them ``u_diag.root_count`` in the netlist), though synthesis has kept the RTL's
state encoding since 7037749. The cause was not looked for in this run.

The levels check reads the partition's sign-off report (run 92, 28a3979), which its own
configuration ties to the RTL files that it read, the diagonal unit's among them; 0764bcb changed
those, though not the partition. The partition's sign-off ran again at 8486f99 in the main build, on
run 89's unchanged database (``signoff run signoff/mac_quad.toml -j 6 --out
build/signoff/mac_quad``, run 104). Setup +0.166 ns at ss and hold +0.072 ns at ff as before, drc,
lvs, mutants (one survivor in control logic, as before) and the rest pass, but gatesim fails:

.. code-block:: text

   FAIL  gatesim      0 of 6 items passed, 356 s
           fail synth/test=workload: fails from seed3: %Fatal: diag_unit.sv:1267: Assertion failed
             in chol_tb.dut.u_diag: diag_unit job 1 where the priority rules give 0
   SIGNOFF FAIL mac_quad (not signed off): 27 passed; failed: gatesim

The partition's gate simulation runs the top's bench with the top's RTL around the partition's
netlists, from all ones and from three random starts. From seed3 every run stops at 6 ns, the first
clock edge. The diagonal unit's reset comes from a two-flop synchronizer; the bench holds
core_rst_n low from time 0, so no falling edge clears the synchronizer before that edge, and its
random contents give the unit a released reset on random registers, where the check compares the
job register with its rules. The check came with 0764bcb, after run 92. The hardware's registers
mean nothing before the first reset either; the check, not the design, failed here.

The check now starts after the first clock edge that sees the reset (a flag with an initial value
of 0, set by such an edge, inside the block that synthesis leaves out). Synthesis of the top at
that RTL gives the same netlist to the byte (sha1 d11211a1 for both), so the top's stages keep
their stamps. The partition's sign-off at that RTL, in the main build on the same database (run
105): gatesim 6 of 6 items, and

.. code-block:: text

   figures: bench_factor_cycles=3521 bench_update_cycles=32 synth_cells=25801 ...
     power_mw=24.667 period_ns=12 setup_slack_ns=0.16633 hold_slack_ns=0.071893 ...
   SIGNOFF PASS mac_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The top's levels check has not been run against this report.

The final database passes the floorplan check (``make -o place check-floorplan LEVEL=chol
BUILD_DIR=build/chol CHECK_STAGE=final``): 181 pins on their sides, every macro, halo and soft
blockage, 12 of 12 chains through 9,378 scan flops. The scan shift on the final netlist (``make
-o place scan-sim LEVEL=chol BUILD_DIR=build/chol SCAN_STAGE=final``, 26 minutes in Icarus) passes
all 12 chains. The flat timing of both levels (``make flat-timing``) misses 6 of 34 items:

.. code-block:: text

   MISS func ss_100C_1v60 setup: WNS -1.655 ns, TNS -294.962 ns, 617 violators
   PASS func ss_100C_1v60 hold: WNS 0.282 ns, TNS 0.000 ns, 0 violators
   MISS func ss_100C_1v60 budgets: 736 ports timed, worst u_quad_sw/scan_out[1] (output, hold
        outside) -0.481 ns, 47 negative, 12 not timed
   PASS func ss_100C_1v60 core_clk latency: 5.783 ns at u_operands.op_a_ne[62]$_DFF_P_/CLK, limit 6.0 ns
   PASS func ss_100C_1v60 core_clk skew: 0.605 ns, limit 0.7 ns
   MISS shift ss_100C_1v60 setup: WNS -0.718 ns, TNS -60.802 ns, 214 violators
   PASS func ff_n40C_1v95 hold: WNS 0.035 ns, TNS 0.000 ns, 0 violators
   MISS func ff_n40C_1v95 budgets: ... -0.137 ns, 33 negative, 12 not timed
   PASS func ff_n40C_1v95 core_clk skew: 0.211 ns, limit 0.7 ns
   (and the shift ff budgets as at func ff)

The antenna round in the main build (run 103)
---------------------------------------------

The databases of run 101 were copied into the main build and stamped against 8486f99's files,
and ``make finish LEVEL=chol BUILD_DIR=build/chol NUM_THREADS=8`` started at the antenna stage
(flow/antenna_top.tcl) at 02:17. Its setup step, on the routed wires' extraction, took setup at ss
from -1.654 ns (TNS -607.5 ns) to -0.676 ns (TNS -16.2 ns), with 227 cells added, 509 resized and
22 removed; the round placed 6,712 diodes and routes 4,005 nets again, and its detailed route stood
at 29,709 violations after its fourth iteration (102,176 after the first) when this record was
written. It had not ended, and the ECO rounds and finish stage after it have not run.

The factor job's formal proof
-----------------------------

8486f99 adds ``make formal`` (tests/formal): a checker bound into ``diag_unit`` asserts that the
registered factor job equals the priority rules on the current state at every core clock edge
after reset. SymbiYosys with ABC's PDR proves it in 32 to 45 s on the RTL, and the proof fails
in frame 3 on a copy whose job register resets to the row job. It reached no decision in 1,500 s
on the copy without the chain entry's arrival (``tests/formal/drop_chain_arrival.sh``), which the
bench catches, and none in 50 minutes on the copy that swaps the job's last two priorities, the
hand mutant that survives the bench (record of runs 95 and 96).

A second checker (``tests/formal/diag_swap_check.sv``) asserts that those two priorities never
compete in the arguments from which the next job is formed; where that holds, the swapped copy
forms the same job in every reachable state. ``tests/formal/run.sh diag_swap`` with a limit of
10,800 s reached no decision: PDR was at its 23rd frame when the limit stopped it (an earlier
attempt stopped at 40 minutes, at frame 22). The survivor stays listed, in the verification plan,
and the second checker is not part of CI.
