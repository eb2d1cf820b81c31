Runs 20 and 24 to 27: the partition's crowded spot, its row regions, and the top after the L-window change
==========================================================================================================

Run 20 (the partition's main build on 0df4073, 8 threads) ended with the session that ran it. Its
detailed route stood at 13 violations from iteration 47 to iteration 51, with late iterations
taking 2 to 23 minutes, and wrote no routed database:

::

  iteration   0    31,623 violations      (5 min)
  iteration  10       764                 (58 min)
  iteration  20       205                 (2 h 0 min)
  iteration  27        66                 (2 h 33 min)
  iteration  30        42                 (2 h 45 min)
  iteration  47        13                 (4 h 45 min)

From iteration 30 on, every violation lay in one window of about 32 x 20 um at x = 752 to 784 um,
y = 309 to 328 um: shorts and spacing on met1 and met2 between the readout select nets
(``net4502``, 58 loads, driven by a buf_16; ``_03766_``, 33 loads) and their neighbours. The cells
in the 60 x 32 um around it cover 1,951 um2 of 1,920 um2, with ten buf_16 repair buffers among 340
cells (mostly nand2, xor2, inv and a21oi of the readout).

Reading the placement showed where the crowding starts. Global placement already packed the 40 x 25
um bins along the north edge of the row regions to 0.84 to 0.96, although the placement density is
0.6: the four row regions (each 272 x 276 um, above a 50 um band along the pins) held 64% of their
area in cells, and the band below them 15%. Repair then added its buffers there.

Runs 24a and 24b (scratch, 4 threads, from run 20's scan database) let the regions reach down to
a 20 um band along the pins, so that they hold 50% of their area; run 24b also kept one site free
right of every cell at placement (``set_placement_padding -global -right 1``). Run 25 was the main
build with that padding at every legalisation (placement, clock tree, repair at global route).
Run 27 is the main build on the committed settings (20 um band, no padding); its figures up to
global route equal run 24a's exactly.

============================================ =========== =========== =========== ===========
figure                                       run 20      run 24a/27  run 24b     run 25
============================================ =========== =========== =========== ===========
40 x 25 um bins, worst, global placement     0.96        0.83        0.83        --
20 x 10 um bins over 0.9, global route       76          75          36          --
global route overflow (gcells)               0           0           0           133
met2 usage at global route                   --          81.8%       83.5%       85.6%
global route wire (um)                       --          1,687,360   1,745,603   1,788,928
WNS at global route, ss (ns)                 -1.521      +0.445      -0.119      --
hold at global route, ff (ns)                +0.109      +0.052      +0.086      --
============================================ =========== =========== =========== ===========

Run 20's figures are run 17's global route, which it repeated. The readout now sits near its
pins, which is where the slack came from. The padding halved the crowded bins but cost 0.56 ns and
3.5% more wire, and with it at every legalisation global route stopped 133 gcells over after 100
iterations, so it was not kept. In runs 24a and 27 the crowded bins moved from the north edge of
the regions to the 20 um band: a 60 x 55 um window at x = 815 to 875 um on the pin edge, between
the regions of rows 2 and 3, holds 3,401 um2 of cells (17 buf_16, 25 port buffers, 50 scan
flops). Whether the detailed route clears it is run 27's question. On run 27's global-route
parasitics the summary lists 61 pins over the slew limit and 14 over the capacitance limit, most
on nets that received antenna diodes after the repair; the ECO stage repairs on the routed parasitics.

Run 27's detailed route stops after 40 iterations (``route_iterations``), and the ECO stage now
routes again every net named in the router's last violation report.

Run 27's detailed route (8 threads, a328b32's settings) took 3 h 42 min with its global route,
in four rounds of at most 40 iterations:

::

  round                      first iteration   last iteration   then
  route                      30,711            6                83 antenna violations, 143 diodes
  after antenna round 1      10,983            7                14 antenna violations, 19 diodes
  after antenna round 2       2,687            8                 5 antenna violations, 5 diodes
  after antenna round 3         489            9                 1 net (_03905_, an inv_8 input)

The first route was done in about an hour. Each antenna round legalised its diodes, moved cells
and so began again with thousands of violations, which took the other two and a half hours. The
9 violations left are met1 shorts in one window at x = 671 to 693 um, y = 232 to 256 um, inside
row 2's region (the 40 x 25 um bins there were at 0.83 after global placement). They go to the ECO
stage, which spreads the cells within 5 um of them and routes their nets again.
