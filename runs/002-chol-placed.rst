Run 2 and 3: chol placed
========================

The first placements of the top, from ``make place LEVEL=chol`` at commit b87065b, with the
partitions represented by views written from the placed mac_quad database.

Run 2 reported a worst slack of -8.970 ns on paths into the partitions::

  11.640 ^ u_quad_nw/core_clk (mac_quad)
 -15.731   -4.091   macro clock tree delay
  -3.310   -7.402   library setup time

The partition's timing model carried 15.7 ns of clock insertion delay, because the view was written
with the SDC's driving cell on the unbuffered clock port of 3,080 flops. The views are now written
with ``::timing_model`` set, which leaves set_driving_cell out, as the sign-off notes advise.

Run 3, with the corrected views::

  worst slack max -1.820
  tns max -810.366
  Design area 4381183 um^2 86% utilization.

Every failing endpoint lies in ``diag_unit`` (worst ``u_diag.state[0]`` to ``u_diag.bank_wdata[93]``,
12.96 ns through 88 cells). The diagonal unit is about 48,000 of the top's 100,019 synthesized
cells, against 6,000 planned, and it forced the die to 2553.92 x 2042.72 um instead of about
2,400 x 1,920. A smaller diagonal unit is the fix; the top's cells and die are set again from it.

============= ======== ========
figure        run 2    run 3
============= ======== ========
WNS (ns)      -8.970   -1.820
TNS (ns)      --       -810.4
placed cells  122,097  122,097
============= ======== ========

Not checked: clock tree, routing, congestion in the 40 um channels and the SRAM gaps, hold.
