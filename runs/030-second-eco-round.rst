Runs 53 to 56: a second ECO round, the partition signed off, and the top's crossings
====================================================================================

The partition's ECO of run 50 met setup and hold, but its sign-off (run 51) found 15 slew pins and
3 capacitance pins over at ss, all on the nets of three small repair buffers and of the antenna
diodes that the ECO's own antenna round put on them afterwards (record 028). The repair cannot see
those diodes, since they come after it, and an extraction in the same session stops the next
detailed route (DRT-1010, record 020). So the ECO now runs in two rounds, each in a session of its
own, with an extraction between them.

Second ECO round (run 54, scratch)
----------------------------------

The eco target of flow/backend.mk extracts ``eco.odb`` at ss and ff (flow/extract.tcl with
``EXTRACT_STAGE=eco``) and runs flow/eco.tcl again with ``ECO_ROUND=2``, from ``eco.odb`` into
``eco2.odb``, which the finish stage now reads. The round's own extraction shows what sign-off saw:

.. code-block:: text

   ANTENNA_470/DIODE                       1.50    2.74   -1.24 (VIOLATED)
   wire5009/X                              1.51    2.74   -1.22 (VIOLATED)
   wire5011/X                              1.51    2.28   -0.76 (VIOLATED)
   wire5012/X                              1.51    2.13   -0.62 (VIOLATED)
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 3 buffers in 7 nets.

Legalisation moved 6 cells by 12.5 um in all, and 141 guides were added for the 12 touched nets.
The route went 240, 43, 44, 2, 2 and 0 violations in 7 min 12 s, no antenna round was needed, and
the stage took 681 s at 4 threads. The finish stage gave 0 route and antenna violations and
26,883 cells without taps and filler (207,072 um2, 56.7% of the core).

The run started from copies of the main build's files in a scratch checkout of the new flow. Its
first round's stamp was written from the new flow/eco.tcl over run 50's ``eco.odb``, since the
first round's commands are unchanged for the partition (it has no setup_repair setting), and the
routed extraction's stamp over run 50's SPEF files in the same way. Its first GDS lost every signal
via, with only warnings (``Invalid via name: M1M2_PR``): the copied klayout.lyt counts its LEF
paths from the DEF's folder, which lies one level deeper in the scratch checkout. lvs failed on it
(487,446 shapes of the database missing from the GDS), and the GDS was streamed again with a new
layer table before the sign-off below.

Sign-off of the partition (runs 54 and 56)
------------------------------------------

``signoff run signoff/mac_quad.toml -j 4 --record`` in the scratch checkout (run 56; run 54 was
the same run before the lock could be compared):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          9 of 9 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 500 s
           note: survivor 0 (all): rtl/readout_magnitude.sv:20: u_magnitude.change[280] stuck at 1 (Yosys's $and, pin Y, bit 7 of 39)
           note: survivor 25 (all): rtl/readout_magnitude.sv:54: u_magnitude.empty[41] stuck at 1 in 'empty[level-1][2*node+1] & empty[level-1][2*node]', in the logic of u_magnitude.empty
           note: survivor 98 (control): rtl/mac_quad.sv:287: 'read_valid && !reset' stuck at 1 as the condition of 'res_data <= rounded;', in the logic of res_data
   SIGNOFF PASS mac_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

======================== ================== ==================
figure                   run 51 (one round) run 56 (two rounds)
======================== ================== ==================
slew pins over, ss       15 (worst 2.739)   0
capacitance pins, ss     3                  0
setup, ss (ns)           +0.167             +0.166
hold, ff (ns)            +0.072             +0.072
cell area (um2)          207,057            207,072
power (mW)               24.67              24.67
======================== ================== ==================

The project's scan shift passes through both chains (1,387 and 1,388 flops) on run 54's final
netlist. runs/signoff.csv holds run 56's figures. The mutant check passes with three survivors,
which still need tests of their own.

The main build's partition stays at run 50, because the top's main-build route (run 53) stands on
run 50's views, and new views would make every stage of the top stale. The main build of the
partition is stale against this commit until it is built again.

The top's crossings (run 55)
----------------------------

signoff/chol.toml now lists the top's crossings. Both reset pins release through a two-flop
reset_sync (scheme reset, functional mode only). Ten single-bit levels cross into a sync_bit
(synchroniser), namely the core's ready and applied levels and the request, acknowledge and ready
levels of the setup and status handshakes. The setup and status words are held data, taken by the
receiving side only in the cycle of valid behind its request synchroniser (qualified). With these
entries ``signoff run signoff/chol.toml --only crossings`` passed 7 of 7 items on run 47's scratch
netlist. Shift mode was not searched, since it only shifts the scan chains.
