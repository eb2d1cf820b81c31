Runs 61 to 68: the top's global-route detours, its setup repair, and the unload register slice
==============================================================================================

Run 59 had left the top's global-route stage at -3.506 ns after its slew repair, against
-0.513 ns after the clock tree on placement parasitics. These runs found why, and changed the
top's route settings, its setup repair and the unload port of the stream interface.

Detours at global route (run 61)
--------------------------------

A probe routed run 59's clock-tree database with the stage's settings and read the paths before
any repair. The worst path lost 3.16 ns on a single inverter:

.. code-block:: text

   5    0.366    4.438    3.162   11.803 ^ _48467_/Y (sky130_fd_sc_hd__inv_1)
   ...
   -4.090   slack (VIOLATED)   u_diag.u_root.u_interpolation.g_level[1].g_group[1].third[18]

Its net, _07903_, has six pins within 493 um (x about 2010 um, y 1054 to 1538 um, in the middle
channel). Its guides run on met1 from x = 2014.8 to 2553 um and back on met2 and met3, about
550 um east and the same west. Over all signal nets the guides ran about 911,000 um beyond their
half perimeters, nearly all in the middle channel, where the north-south nets of both halves pass
the gaps of the SRAM band. The stage held back 0.15 of met2 and 0.05 of met4, the only vertical
layers, so the router took nets round the busy vertical tracks rather than over them.

The same database, routed with other adjustments (first route, before repair, at ss):

=============================================== ============ ============== ==============
adjustments met1 / met2 / met3 / met4 / met5     wire (um)    worst (ns)     route time
=============================================== ============ ============== ==============
0.3 / 0.15 / 0.1 / 0.05 / 0.1 (run 59)           8,796,154    -4.090         4 min 29 s
0.15 / 0.05 / 0.05 / 0 / 0 (trial t1)            8,280,814    -1.207         1 min 46 s
0.3 / 0.05 / 0.1 / 0 / 0.1 (trial t2)            8,438,182    -1.362         2 min 14 s
=============================================== ============ ============== ==============

No trial left a gcell over. Trial t2 keeps met1's margin, since met1 crowding made most of the
detailed-route violations at a density of 0.6 (run 40), and it went into the flow (5355aa9). The
top's global route now reads its settings from flow/settings/chol.route.tcl, so that a change to
them starts the top again from its global route and not from its floorplan.

The same probe's placement parasitics gave -0.517 ns, on paths from the port unload_tready into
the stream interface. A synthesis trial, with the netlist timed without wires after a slew
repair, put every core-clock endpoint of the top at +2.4 ns or better with the flow's ABC script.
Two other ABC scripts (a delay-driven &nf mapping, and balancing and rewriting ahead of the
mapping) gave +0.113 ns and the same +2.4 ns. The top's misses come from its wires and its clock
skew, not from the depth of its logic, so the synthesis script is unchanged.

Global route with the new adjustments (run 62)
----------------------------------------------

``make global_route LEVEL=chol NUM_THREADS=12`` at 5355aa9, from run 59's clock-tree database:

=================================== ====================== ======================
                                    run 59 (old settings)  run 62
=================================== ====================== ======================
first route, before repair          -4.247 ns (TNS -932.7)  -1.427 ns (TNS -594.3)
after slew and capacitance repair   -3.506 ns               -1.617 ns
end of the stage                    --                      -1.614 ns (TNS -458.9)
hold at ff                          +0.050 ns               +0.046 ns
wire                                --                      8,460,248 um
gcells over                         0                       0
=================================== ====================== ======================

The stage took 1,378 s and left 94 nets over the antenna ratio on its estimate (117 in run 52).

Setup repair (runs 62 to 64)
----------------------------

The top had no setup repair at global route, since it took over an hour in runs 26 and 31. On run
62's repaired database, in a session of its own at 3 threads, it now ran fast:

============================================ ============ ============ =========
repair                                       worst (ns)   TNS (ns)     time
============================================ ============ ============ =========
none                                         -1.614       -464.7       --
sizing and pin swaps only (trial t1)         -1.003       -50.0        137 s
every move, ss (trial t2)                    -0.873       -38.9        435 s
every move, ss and ff loaded (trial t3)      -0.811       -36.0        524 s
============================================ ============ ============ =========

Turned on inside the global-route stage (run 63), the same repair ran for 50 minutes without
finishing its first pass and was stopped. There the router is live, and each move reroutes the
nets that it touched. flow/repair_top.tcl now does it as a stage of its own for the top (4da19fe):
it loads the global-route database, repairs setup on the stored routes, legalises and routes the
changes once, repairs slew, capacitance and hold, and runs the antenna repair again. On run 62's
database (scratch, 3 threads, 15 minutes):

.. code-block:: text

   before setup repair: setup -1.723 ns, TNS -577.4 ns, hold 0.042 ns
   after setup repair: setup -0.792 ns, TNS -27.4 ns, hold 0.042 ns
   worst slack max -0.790 min 0.341, tns max -27.141 min 0.000
   [INFO ANT-0002] Found 37 net violations.

The -1.723 ns against the stage's own -1.614 ns is the load of the stage's antenna diodes.

The unload register slice (runs 64 to 66)
-----------------------------------------

After every move of the repair, the worst endpoints were all in the stream interface, from the
port unload_tready, whose input delay is 6.0 ns:

.. code-block:: text

   u_stream.out_tile_column[2]$_DFFE_PN0P_/D (VIOLATED) -0.873
   u_stream.buffer_count[1]$_DFF_PN0_/D (VIOLATED) -0.845
   u_stream.read_credits[1]$_DFF_PN1_/D (VIOLATED) -0.810

The port fed the output sequencing, the read credits, the buffer count and the 64 enables of
unload_tdata, 14 cell levels and 5.3 ns after the port at ss. Commit 47407b5 puts a register slice
with a one-beat skid register on the unload port, so the port reaches only the slice, and the
sequencing sees whether the skid register is empty. Timed without wires, the worst path from the
port went from 11 levels and 2.58 ns to 6 levels and 1.82 ns, for 513 more cells (54,293). The
bench passes with the same figures (3,521 and 32 cycles), and coverage and the drawn mutants are
unchanged (99.2% of lines, 97.7% of branches, 27 of 30 and 19 of 20, run 65).

Of six mutants of the slice written by hand, one passed the bench: an output register that loads
only while unload_tready is high, so that tvalid waits for tready. The backpressure run now ends
with a sink that raises tready only for a beat that it has seen, and fails on that mutant at its
6,000-cycle time-out (3a84cfe, run 66, with the same coverage and mutant figures).

The main build of the top (run 64)
----------------------------------

The slice changes the top's netlist, so the main build starts the top again from synthesis at
4da19fe, with the new route settings and the setup-repair stage:

=================================== ======================= =======================
stage                               run 59                  run 64
=================================== ======================= =======================
synthesis                           53,780 cells            54,293 cells
placement                           -0.994 ns (TNS -12.2)   -1.059 ns (TNS -595.0)
clock tree                          -0.513 ns (TNS -5.07)   -0.844 ns (TNS -71.4)
sinks at ss                         4.653 to 5.576 ns       4.694 to 5.625 ns
=================================== ======================= =======================

Placement spread the diagonal unit's paths differently: the worst now run from
u_diag.factor_step to u_diag.factor_issue_b. The global route then used 9,437,861 um of wire
against run 62's 8,460,248 um, with no gcell over, and the stage's repair inserted 1,483 buffers
in 1,206 nets (1,224 in 1,037 in run 62). The setup-repair stage, at 14 threads:

=================================== ============================
point                               run 64
=================================== ============================
end of the global-route stage       -1.853 ns (TNS -531.0), hold +0.042 ns at ff
with the stage's antenna diodes     -2.235 ns (TNS -610.0)
after the setup repair              -1.283 ns (TNS -304.6)
end of the setup-repair stage       -2.651 ns (TNS -306.0), hold +0.050 ns at ff
skew at ss by the flow's report     0.945 ns (sinks 4.604 to 5.549 ns)
antenna nets on the estimate        37
=================================== ============================

The setup repair inserted 721 buffers, resized 2,128 cells, swapped pins on 635 and cloned 58.
The slew repair that follows it made the stage's worst path, from bank 0's read port to its own
read register:

.. code-block:: text

   u_banks.u_bank0.u_macro/dout1[15] -> wire51459 -> wire51457 -> ... -> wire41670
   -> u_banks.u_bank0.rdata1[15]$_DFF_P_/D                       -2.651   slack (VIOLATED)

Eleven buffers lie within 200 um of the read pin (930, 2147 um), in the channel between the bank
and the NW partition, with up to 1 ns of wire between neighbours, and the register sits at
(915, 1716 um), on the far side of the bank. Every one of the 192 registers of the six SRAMs'
read-only ports (port 1) was placed in the middle channel (y from 900 to 1,735 um), next to the
operand and diagonal logic that they feed, while those ports face the partitions: north for the
north row, south for the south row.
Each read bit therefore runs round its SRAM, and the operands that the partitions take run back
across the channels. The top's placement has no guides, since a region stopped its global
placement (GPL-0305).

A first trial (run 67, scratch, 2 threads) set each of the 192 registers 8 um outside the
edge of its SRAM, opposite its own read pin, and held it there through both global placements of
run 64's scan database. The placement stage's steps then gave -3.342 ns (TNS -1,896.2 ns) against
run 64's -1.059 ns (TNS -595.0 ns). The worst paths moved to write-back (entry_exp, panel_column
and bank_wdata) and the diagonal unit, since the anchors drew the operand logic out of the middle
channel and spread the units that share it.

Run 68 (scratch, 2 threads) also held each of the 444 flops that drive a partition input pin
10 um outside the partition, beside its pin, so that the operand logic could settle in the channel
between the two. Both placed databases were then routed globally with ideal clocks and the top's
route settings, before any repair:

============================== ======================== ========================== ============
placement                      placement parasitics     global-route parasitics    wire (um)
============================== ======================== ========================== ============
run 64, no anchors             -1.059 ns (TNS -595.0)   -2.398 ns (TNS -2,498.7)   8,607,584
run 68, 636 anchors            -1.850 ns (TNS -886.6)   -3.314 ns (TNS -2,758.3)   9,542,637
============================== ======================== ========================== ============

The anchors cost wire and slack at both points, with the diagonal unit's paths leading, so they
are not in the flow. The read registers' detour stays open.

The detailed route started from run 64's setup-repair database (route_top.tcl, 14 threads). It
converges more slowly than run 53's, with about twice as many violations in its first
iterations:

=========== =============== ===============
iteration   run 53          run 64
=========== =============== ===============
0           119,705         232,986
1           87,806          191,139
2           --              187,234
3           13,231          96,853
6           3,688           43,635
8           --              33,050
=========== =============== ===============

Most are met1 and met2 shorts (98,237 and 48,438 after iteration 2), and the route holds
8,249,855 um of wire against run 53's 7,133,617 um. The route was still running at this record's
writing.

Not run or not finished
-----------------------

- Runs 61 to 63 left no database: the probe and trials are scratch sessions, and run 63 was
  stopped.
- The gate-level bench (gatesim) was not run on the new netlist.
