Runs 21 and 22: the top's global route converges with a taller middle channel
=============================================================================

Scratch runs of the top on commit cda0866's netlist, on the partition views of run 15 and their
clock tree timing, so that every figure is an estimate.

Run 21 took the run 18 placement and clock tree through the global route stage of commit 0df4073
(clock nets without non-default rules, met2 and met4 held back 0.15 and 0.05). The router ran all
100 congestion iterations in one round this time and stopped on its overflow rule:

::

  [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of
  times the total overflow can be increased.
  met1  630806  279522  44.31%   3 /  1 /  858
  met2  673140  323597  48.07%   1 /  2 / 1187
  met3  539912  206039  38.16%   5 /  3 / 1071
  met4  354377  110629  31.22%   2 /  3 /  654
  met5   64573   16813  26.04%   1 /  1 /  228
  Total 2262808  936600  41.39%  12 / 10 / 3998
  [ERROR GRT-0116] Global routing finished with congestion.

At 41% usage the overflow is local. Of the 3,998, 1,792 lie in gcells of no capacity, nearly all
inside the two east banks, on only 62 nets that cross a whole macro (about 60 gcells each). Every
pin of those nets lies in the middle channel (for example ``_02180_`` from (1981, 1150) to (2375,
1149) um, and ``net28467``, a repair buffer pair from (1018, 1054) to (1985, 971) um), so the router
had pushed them out of the channel. The rest are gcells one or two over along the channel's east
half (y = 700 to 1400 um). The channel carries nearly all of the top's cells and every bus between
the diagonal unit, write-back and the band.

Run 22 gave the middle channel 131 um more height (398.6 to 529.7 um) and kept the 1.25:1 ratio,
so the die grew from 2760 x 2208.64 to 2925.6 x 2339.2 um and every macro moved 82.8 um east, the
north ones 131.1 um (banks) and 130.56 um (partitions) north, keeping the gcell and row grids. It
also carries the balanced clock tree of run 19.

============================================ ================ ================
figure                                       run 21           run 22
============================================ ================ ================
middle channel (um)                          398.6            529.7
WNS placed (ns)                              -0.310 (run 18)  -0.426
WNS after the tree and repair (ns)           -0.090 (run 18)  -0.119
top skew, early min to late max (ns)         1.448 (run 18)   0.943
global route overflow                        3,998 (100 it.)  0 (19 it.)
global route usage                           41.4%            32.3%
global route wire (um)                       8,238,489        7,709,266
============================================ ================ ================

The first global route of run 22 converged. Its stage then failed later: on global route
parasitics the top has 1,786 setup endpoints failing and WNS -2.320 ns (u_operands.op_a_sw[30]),
which repair brought to -1.038 ns (u_diag.l_window[0][16]) with 597 buffers and 1,547 resized
cells, and the incremental global route after that repair ended in GRT-0116. Placement parasitics
do not see the detours around the SRAMs and partitions, which the operand and result nets between
the middle channel and the partition pins must take.

A global route of the same clock tree database, without the stage's repair, gave the paths
before repair. The operand paths lead:

::

  u_operands.op_a_sw[30]$_DFF_P_/D     -2.32 (VIOLATED)
  u_operands.op_a_se[30]$_DFF_P_/D     -2.31 (VIOLATED)
  u_operands.op_a_ne[14]$_DFF_P_/D     -2.14 (VIOLATED)
  ...
  9.828 v wire30498/X (sky130_fd_sc_hd__buf_16)      0.912   (excess select, one wire)
  11.545 ^ wire30455/X (sky130_fd_sc_hd__buf_16)     0.753
  12.643 .. 18.429  nor2/inv chain                           (17-bit rounding increment)

The excess select from ``u_operands.tag_excess`` reaches the shifters through about 3.9 ns of
buffered wire, and the rounding increment after the shift maps to a ripple chain of about 6 ns.
The operand registers were meant to sit beside their partitions' pins, but all 256 op_a registers
lie in the middle channel, spread over x = 135 to 2607 um. ``u_diag.u_root.seed`` (-2.32 ns) starts
at a register driving 0.23 pF at 1.8 ns slew, which the stage's repair fixes.

The taller outline is now the top's floorplan. Not done: the top's timing on routed parasitics, the
incremental global route after repair, detailed route.
