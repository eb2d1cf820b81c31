Runs 80 and 84 to 88: setup repair on the routed top, and the route with fewer iterations
=========================================================================================

Record 034 left run 78's detailed route at its 23rd iteration and the padding probe (run 84) at
its fourth, and the top's ECO rounds without setup repair, since the resizer stops an ECO session
on a routed top (run 83). Both runs stopped with the session, before they wrote a database. These
runs found a way to repair setup on the routed top, and routed the top again with fewer
iterations.

Where runs 78 and 84 stopped
----------------------------

Run 78's 23rd iteration had reached 90% after 44 minutes (154 violations), and run 84 (one site of
padding round every cell) had reached 50% of its fourth iteration (35,467 after the third, against
run 78's 40,917), when the session ended. Neither wrote a database, and the main build kept no
route of the current netlist.

The route in 16 iterations (run 85)
-----------------------------------

Run 78's iterations after the 16th took 13 to 22 minutes each on one worker and took the route from
317 to 154 violations, and the antenna round after the route routes its diode nets again from tens
of thousands of violations (run 82). So c306bc5 stops the top's route, its antenna rounds' routes
and its ECO routes at 16 iterations. ``make detail_route LEVEL=chol NUM_THREADS=12`` on the main
build started from run 78's setup-repair database, whose stamp still held, and repeated run 78's
iterations to the violation:

=========== ============ ============ ===========================
iteration   run 78       run 85       run 85, elapsed minutes
=========== ============ ============ ===========================
0           160,580      160,580      7.7
1           121,843      121,843      7.6
3           40,917       40,917       10.8
4           19,058       19,058       6.2
8           4,417        4,417        3.8
10          1,729        1,729        6.8
12          855          855          12.4
14          443          443          11.6
16          317          317          13.9
=========== ============ ============ ===========================

The route took 2 h 15 min at 12 threads and wrote its database with 317 violations, 8,224,581 um
of wire and 1,711 nets (2,117 pins) over the antenna rule. At a fixed thread count the router
repeats itself exactly.

Setup repair without wires (run 86)
-----------------------------------

Probes on run 70's route and its extraction (scratch, 3 threads, flow/settings/chol.eco.tcl):

=============================================================== ================================
probe                                                           end
=============================================================== ================================
full global_route on the routed database                        routes 0 nets (GRT-0014): every
                                                                net already has wires
repair_timing -setup -sequence sizeup, no other move            signal 11 in
                                                                grt::GlobalRouter::addDirtyNet
                                                                from dbInst::swapMaster, through
                                                                grt::GRouteDbCbk::instItermsDirty
the same after estimate_parasitics -placement                   the same
swapMaster of three cells from Tcl, then repair_timing -hold    runs: 20 hold buffers inserted
with a 0.3 ns margin                                            at a 1% buffer limit
every signal wire destroyed, SPEF read back, sizing only        -2.627 to -2.187 ns (TNS -1,523.8
                                                                to -616.9 ns), 1,311 cells
                                                                resized, 2 minutes
every signal wire destroyed, SPEF read back, every move         -2.627 to -1.160 ns (TNS -1,523.8
                                                                to -105.4 ns), 312 endpoints over,
                                                                6 minutes
=============================================================== ================================

The last line's repair, from the tool's report:

.. code-block:: text

       final |      82 |    1074 |      298 |     35 |   427 |    +0.2% |   -1.160 |      -41.6 |     -105.4 |    312 | u_diag.factor_issue_b\[14\]$_DFF_P_/D
   [INFO RSZ-0059] Removed 82 buffers.
   [INFO RSZ-0040] Inserted 298 buffers.

The setup repair's moves reach the global router's database callback, which has no routes in a
session that loaded a routed database, and the first resized cell stops the session. Hold repair
and edits from Tcl do not. Without wires the repair runs, on the extracted parasitics of every
net that it leaves alone and the placement's estimate of the nets that it makes.

The antenna stage (flow/antenna_top.sh) now begins with a setup step (fe295ef): extraction at ss
and ff, every signal wire destroyed, the SPEF read back, repair_timing -setup at a 0.1 ns margin,
and the netlist written without wires. The first round's repair step copies that netlist into the
routed database by name (new cells at their places, changed masters, new nets, moved and freed
pins, removed cells and nets), compares every signal pin of the copy with its source and stops on
any difference, legalises the new and resized cells with every other cell locked, and then adds
the round's diodes. The round's route then routes the changed nets with the diode nets.

The copy on run 70's route (run 87, scratch)
--------------------------------------------

The setup step and the first repair step on run 70's route (scratch, 3 threads):

.. code-block:: text

   antenna_top: setup -2.627 ns (TNS -1523.8 ns) before the repair, -1.160 ns (TNS -105.4 ns) after it
   antenna_top: netlist of .../antenna_setup.odb copied: 333 cells added, 780 resized, 82 removed, 2999 pins moved
   antenna_top: 7399 diodes, 4920 nets to route again

The legalisation placed every cell (0 placement failures). The check was run once on a bad input:
the same netlist with the port ring_in_valid moved to another net, which the copy does not carry
over. The step stopped:

.. code-block:: text

   Error: antenna_top.tcl, 271 antenna_top: 1 pins differ from .../antenna_setup_bad.odb after the copy

The route of that round was not run on run 70's database.

The main build's antenna stage on run 85's route (fe295ef)
----------------------------------------------------------

The make of run 85 was restarted once the route had written its stamp, so that its antenna stage
ran the new steps:

.. code-block:: text

   antenna_top: setup -2.698 ns (TNS -1046.0 ns) before the repair, -1.331 ns (TNS -116.7 ns) after it
   antenna_top: netlist of build/chol/antenna_setup.odb copied: 368 cells added, 896 resized, 77 removed, 3109 pins moved
   [INFO GRT-0015] Inserted 7451 diodes.
   antenna_top: 7451 diodes, 5073 nets to route again

The round's route began at 103,537 violations after its first iteration (73,567 for the diode nets
alone on run 70's route, run 82), then 45,220, 40,939, 26,986 and 18,634 after its fifth, close to
the whole route's 19,058 there. It was still routing at this record, and its ECO rounds, finish
and sign-off have not run.

Sign-off of run 85's route before its antenna round (run 80, scratch)
----------------------------------------------------------------------

A scratch checkout of 41e27a7 took run 85's route as its second ECO database, ran the finish stage
(``make -o eco finish LEVEL=chol NUM_THREADS=12``), then ``signoff run`` with every check but drc
and mutants. The clock-tree fix of cc74bbf holds: structure, equiv, gatesim, crossings,
constrained, power and ir, which all failed in run 71 on the four registers without a clock, now
pass, and their pending rows are removed. The tool's summary:

.. code-block:: text

   SIGNOFF FAIL chol (not signed off): 14 passed; failed: gatesim, equiv, structure, crossings,
     power, ir, constrained; open: size, rtl, routing, antenna, lvs, slack, goals, record;
     not applicable: frozen, rebuilt, faults; not run: mutants, drc

(the seven failed checks fail only on their stale pending rows: "nothing fails under the pending
row ...: remove the row").

====================================== =====================================================
figure                                 run 80
====================================== =====================================================
setup, func, ss                        -2.698 ns at 1,199 of 21,551 endpoints (TNS -782 ns)
hold, ff                               -0.004 ns at 2 endpoints, load_tdata[20] to
                                       u_stream.write_data[84]
setup and recovery, shift, ss          -0.828 ns (core_rst_n to quad_rst_n[1]) and -0.635 ns
                                       at 66 endpoints (core_rst_n)
power, tt, workload                    274.7 mW, 155.6 mW of it in the SRAMs (typical-only
                                       model, an estimate), 77.1 mW in the clock
IR drop                                0.686% on VPWR, 0.671% on VGND
routing                                295 router violations; 85 met1 and 34 met2 spacing,
                                       138 met1, 35 met2 and 3 met4 shorts
LVS                                    39 shorts, no opens
antenna                                1,711 nets over the rule
cells                                  72,700 placed, 51,457 logic cells (limit 45,000)
====================================== =====================================================

The worst setup path runs from u_diag.factor_step[0] through 44 cells, five of them wire buffers
of 8 to 16 drive, to u_diag.factor_issue_b[16]:

.. code-block:: text

      0.0642    0.0007    5.5100 ^ u_diag.factor_step[0]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrbp_2)
      0.1723    0.8207    6.3307 ^ u_diag.factor_step[0]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrbp_2)
      0.2271    0.3213    6.9378 ^ wire40130/X (sky130_fd_sc_hd__buf_16)
      0.3081    0.4660    7.4038 ^ wire40129/X (sky130_fd_sc_hd__buf_16)
      0.8498    0.0215   19.0678 ^ u_diag.factor_issue_b[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
                          16.3697   data required time
                          -2.6981   slack (VIOLATED)

The rtl check still fails, on 1,702 of 9,277 registers' next states and 6 SRAM inputs, as in run
47, before the clock-tree defect. Its notes name the cause: 143 registers of the RTL and 68 of the
netlist have no partner, among them u_diag.inverse_phase, which the netlist holds in five bits and
the RTL in three. The synthesis log shows the FSM pass re-encoding five state machines one-hot
(u_diag.inverse_phase, u_diag.factor_phase, u_stream.unload_state, u_stream.load_state,
u_ctrl.state), and the 1,423 unpaired points lie in the registers that those states feed, 756 of
them in u_diag.g_inverse_row. 7037749 synthesises with -nofsm. A scratch synthesis (run 88) gives
the top 54,263 cells against 54,283, with inverse_phase in three bits, and the partition's netlist
byte for byte as before, so the partition's database and views stand. The top has not been built
from that netlist, so the rtl check has not been run on it.

The project's own checks on the same database (scratch, 4 threads):

.. code-block:: text

   MISS func ss_100C_1v60 setup: WNS -2.698 ns, TNS -789.142 ns, 1203 violators
   PASS func ss_100C_1v60 hold: WNS 0.316 ns, TNS 0.000 ns, 0 violators
   MISS func ss_100C_1v60 budgets: 736 ports timed, worst u_quad_sw/scan_out[1] (output, hold outside) -0.349 ns, 13 negative, 12 not timed
   PASS func ss_100C_1v60 core_clk latency: 5.887 ns at u_diag.g_factor_row[6].g_factor_column[0].entry[16]$_DFF_P_/CLK, limit 6.0 ns
   PASS func ss_100C_1v60 core_clk skew: 0.564 ns from u_write_back.g_buffer[1].g_column[3].data[52]$_DFF_P_/CLK to u_diag.g_factor_row[6].g_factor_column[0].entry[16]$_DFF_P_/CLK, limit 0.7 ns
   MISS shift ss_100C_1v60 setup: WNS -0.874 ns, TNS -24.755 ns, 68 violators
   PASS func ff_n40C_1v95 hold: WNS 0.040 ns, TNS 0.000 ns, 0 violators
   PASS func ff_n40C_1v95 core_clk skew: 0.258 ns from u_write_back.g_buffer[1].g_column[3].data[52]$_DFF_P_/CLK to u_quad_ne/staged[589]$_DFFE_PP_/CLK, limit 0.7 ns

The channel, keep-out and register-stage checks pass (``make check-targets LEVEL=chol``). The
scan shift simulation on the final netlist (``make scan-sim LEVEL=chol SCAN_STAGE=final``, with the
chain report of the main build's scan stage copied into the scratch build, which has none of its
own) shifts 3,149 bits through all 12 chains and passes, 1,389 or 1,390 flops in chains 0 to 7,
3,084 or 3,085 in chains 8 to 10 and 92 in chain 11.

The flat timing finds hold met at ff (+0.040 ns) where the sign-off finds -0.004 ns on two paths
from the input port load_tdata[20]. Both read the same SDC; the 44 ps between them were not traced,
and the sign-off's figure stands.

Not run or not checked
----------------------

- The timing of the copied netlist after its route: the step's figure rests on the placement's
  estimate for the 298 new buffers' nets and on the platform's nominal wire RC.
- A route of the copied netlist on run 70's database (run 87 stopped after the repair step).
- drc and mutants in run 80, and the sign-off of run 80 with its lock compared at the current
  commit: the scratch checkout was at 41e27a7, whose finish stage and sign-off configuration
  match the current ones.
- The top's ECO rounds, which repair hold, slew and capacitance on a routed top: only probe run
  86 has edited a routed top in an ECO session (20 hold buffers, no detailed route after them).
- The rtl check on a netlist synthesised with -nofsm.
