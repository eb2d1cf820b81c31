Runs 40 and 41: a taller middle channel for the top
===================================================

Runs 33 and 34 showed that the top's middle channel carries more wire than met1 to met5 can hold
there once met1 is counted at its real capacity among the cells' pins and rails. Run 41 maps that
overflow, and run 40 places and routes the top again on a larger die. Both are scratch runs at 2
and 3 threads beside the partition's run 39.

Where the old die overflows
---------------------------

Run 41 routed run 26's clock-tree database (2925.6 x 2339.2 um die, 530 um middle channel) globally
with met1 0.55, met2 0.3, met3 0.15, met4 0.1 and met5 0.1, about twice the top's own adjustments,
for 30 extra iterations with congestion allowed, and binned the congestion report in 200 um squares::

  met1   495900  293615  59.21%  6 / 1 / 12298
  met2   679893  415359  61.09%  1 / 6 / 19713
  Total 2295642 1187029  51.71% 18 / 14 / 56261

Of the overflow in the report, 48% lies in the middle channel (y 904.7 to 1,434.4 um) in gcells that
have capacity, and another 48% in gcells of no capacity inside the six SRAMs, where nets with their
pins in the channel were pushed across the banks. Both spread evenly from x 400 to 2,400 um.

The larger die
--------------

Run 40 keeps the plan's arrangement and moves every macro on its own grid: the die grows to
3298.2 x 2638.4 um (1.25:1), the north row of the band moves up by 296.7 um (43 gcells), the north
partitions by 299.2 um (110 rows), and everything by about 186 um east, so that the middle channel
is 826.4 um high and the corridors beside the band about 590 um wide. The RTL is that of ebfc1a2,
synthesized again, and the run goes through placement, the clock tree and the global-route stage
of bea4eb1's flow.

======================================================= ======================== ========================
figure                                                  2925.6 x 2339.2 um die   3298.2 x 2638.4 um die
======================================================= ======================== ========================
global route, met1 held back at 0.55 (30 iterations)    56,261 over (run 41)     403 over (run 40)
global-route stage, the top's adjustments, usage        33.46% (run 31)          25.12%
global-route stage, overflow                            0                        0
wire length                                             7.97 m (run 31)          8.72 m
worst setup at placement, ideal clocks                  -0.154 ns (a293a8f)      -1.468 ns
setup after the stage's last repair (no setup repair)   -2.463 ns (run 31)       -2.440 ns
hold after the stage's last repair                      -0.011 ns (run 31)       +0.017 ns
core clock at the centre tap, ss, placement parasitics  1.830 ns (run 26)         2.176 ns
top registers, mean arrival after balancing, ss         5.097 ns (run 26)        5.905 ns
top registers and SRAMs, earliest to latest, ss         4.463 to 5.418 ns        5.197 to 6.269 ns
======================================================= ======================== ========================

The remaining 403 gcells over in the held-back probe lie along the west bank's write-port edge and
in small groups along the channel, and none lie inside a macro. The worst placed paths are inside
the diagonal unit (``u_factor.add_sum`` to ``u_factor.window_shift``) and the sequencer, as before.

The clock is the cost. The trunk needs a fourth buffer to reach the centre, and the tree builder's
register tree spans a channel 56% taller, so the top's registers arrive 0.8 ns later than on the old
die, and the latest (the write-back store behind its clock gates) at 6.269 ns, over the 6.0 ns
limit. Spacing the four trunk buffers equally along the path (962 um apart, in place of legs of
1,296, 1,000 and 589 um) gave the same 2.176 ns at the centre tap on placement parasitics, so that
change was not kept.

A global route with met1 at 0.5 in the stage itself also left no gcell over, but its wire grew to
9.26 m and setup after the last repair to -3.194 ns, with hold at -0.076 ns, so the top keeps met1 at
0.3 until a detailed route says otherwise.

The detailed route of run 40's first global route (the top's own adjustments, 3 threads, scratch)
began at 96,184 violations and stood at 75,686 after its second iteration. On the old die run 33 gave
144,121 and 112,971 at the same points. The larger die has about a third fewer violations, but they
fall at the same slow rate of about a fifth an iteration, so it does not converge either. The route
was stopped there, and a probe of the same two iterations wrote the router's report::

  total 20116
  type 7914 ('Short', 'met1')
  type 6574 ('Metal Spacing', 'met1')
  type 2019 ('Metal Spacing', 'met3')
  srcs 2108 ('Metal Spacing', ('net', 'power'))

As on the old die, 72% of the markers are met1 shorts and spacing between signal nets, and they
spread evenly over every 100 um square that holds cells, with 192 to 450 in each of the worst thirty.
The channel is no longer short of global capacity, so what is left is local: the placer packs the
top's cells to its density of 0.6 wherever they stand, and the tree, the repairs and the diodes
add to that, where the partition routes clean from 50% at the start of placement.

bea4eb1 moves the top to the larger die. The plan's outline table and the top's ``die_area_um2``
goal follow it.

Not checked here
----------------

The ring clock's root buffer (``clock_ring_root``) stands at (2253.5, 2157.0) um after the clock
tree, far from its pin at the north-west corner, so the ``ring_clk`` port drives 0.57 pF with a
2.41 ns slew. Run 26's tree on the old die had it at (1766.4, 1395.4) um, so this is not new with
the die. Its cause was not traced.

Run 43 places the top on the new die at a density of 0.5, the partition's starting utilization,
in place of 0.6, and takes it through the clock tree and the global-route stage (scratch, 8
threads):

=============================================== ====================== ======================
figure (new die)                                density 0.6 (run 40)   density 0.5 (run 43)
=============================================== ====================== ======================
worst setup at placement, ideal clocks          -1.468 ns, TNS -551.9  -1.119 ns, TNS -60.7
top registers and SRAMs after the tree, ss      5.197 to 6.269 ns      5.020 to 6.078 ns
global-route stage, usage and overflow          25.12%, 0              22.65%, 0
setup after the stage's last repair             -2.440 ns              -1.641 ns
hold after the stage's last repair              +0.017 ns              +0.022 ns
=============================================== ====================== ======================

The lower density is better on every figure up to global route. Its two-iteration detailed-route
probe was still running when this record was written, and its figures are not part of this record.
