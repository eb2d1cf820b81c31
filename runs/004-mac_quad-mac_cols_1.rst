Run 5: mac_quad placed at MAC_COLS = 1
======================================

The first synthesis and placement (runs 1 to 3) put 4 x partition + top far above the 87,000
placed cells of the requirements, and nearer at ``MAC_COLS`` = 1 (the plan's Cell count section). The
RTL was made to work at both settings and the constant set to 1. The partition outline shrinks from
1130.68 x 413.44 um to 1130.68 x 337.28 um (124 rows), keeping the width and the pin edge.

::

  worst slack max 0.093
  tns max 0.000
  Design area 203536 um^2 56% utilization.

============================= =========== ===========
figure                        run 1 (2)   run 5 (1)
============================= =========== ===========
synthesized cells (flow)      33,449      25,316
placed cells, without taps    34,411      26,696
flops                         3,080       2,684
WNS at placement (ns)         +0.484      +0.093
utilization of the core       55.5%       55.7%
============================= =========== ===========

The worst path is the same kind as before: the accumulator select ``target_held`` of one MAC fans
out to every accumulator bit through a buffer tree before the 40-bit accumulate. With four
accumulators a set it drives more loads, so the margin fell to 0.09 ns. Replicating the select per
accumulator is the fix to make before the clock tree takes the margin.

The floorplan and scan check passes: utilization 55.7%, 187 pins on the south edge, two chains of
1,342 flops.

Run 6 repeated the placement after the scan stitching fix (commit c40220d), which removes the
buffered tie-low that drove each scan output a second time. The worst slack moved to +0.131 ns, and
the scan shift simulation passes both chains of 1,342 flops.
