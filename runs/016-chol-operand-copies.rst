Runs 20 and 23: the partition's detailed route again, and per-partition excess copies at the top
================================================================================================

Run 20 is the partition's main build on commit 0df4073 (the netlist and placement of cda0866). Its
global route repeated run 17 (no overflow, WNS -1.521 ns on the 31 slew misses between rows). The
detailed route ran at 8 threads and was still running when this record was written:

::

  iteration   0    28,570 violations     (about 5 minutes into the stage)
  iteration  10       764
  iteration  20       205
  iteration  30        42
  iteration  43        26                 (about 4 hours in; late iterations take 10 to 15 min)

Run 17's last 13 violations all lay in one 50 x 32 um window at the partition's north edge (x = 757
to 781 um, y = 311 to 326 um, in row 2), shorts and spacing on met1 and met2 between high-fanout
select nets of the readout (``net4502`` with 58 loads, ``_03766_`` with 33) and their neighbours.
The cells there cover about 100% of the window, with nine buf_16 buffers from the repair on
global-route parasitics. More router iterations do not clear the spot. The fix belongs in the
placement or the repair that crowds it, which needs the partition built again from placement.

Run 22's clock tree database, routed globally and repaired on global-route parasitics without the
incremental route afterwards, ends at WNS -1.50 ns with 60 failing endpoints in the top 60, all of
them in the diagonal unit:

::

  u_diag.l_window[0][11]$_DFF_P_/D   -1.50 (VIOLATED)
  u_diag.hold_pending$_DFFE_PN0P_/D  -1.24 (VIOLATED)
  u_diag.next_row[1]$_DFFE_PN0P_/D   -1.22 (VIOLATED)

The worst runs from ``u_diag.factor_step[2]`` through 45 cells of the factor step's row and term
selection into the window registers, about 11 ns of logic with little wire. Repair cannot shorten
it; the logic needs another register stage.

Run 23 tried the operand fix from run 22's report as an RTL change in scratch: the alignment
excess's last tag stage copied once per partition, each copy feeding its own 64-bit shifter and
rounding in front of its channel register. Bench, coverage and mutants were unchanged (15 of 15
runs, 99.2% and 97.7%, 27 of 30 and 19 of 20).

============================================ ================ ================
figure                                       run 22           run 23
============================================ ================ ================
cells after synthesis                        53,578           55,580
WNS placed (ns)                              -0.426           -0.219
WNS after the tree and repair (ns)           -0.119           -0.041
WNS on global-route parasitics, no repair    -2.320           -3.307
global route wire (um)                       7,709,266        7,910,008
============================================ ================ ================

The copies helped on placement parasitics and hurt on global-route parasitics, where the worst
path became ``u_operands.op_a_sw[46]``. The four copies of the shifters still sit in the middle
channel with the channel registers, so the select wires were shortened but the data now crosses to
four sets of shifters. The change also adds 2,002 cells to a top that is already over its cell limit,
so it was not taken. The channel registers beside the partitions' pins, as the plan intends, are the
next thing to try at this path. The repair of run 23 had not finished when this record was written.
