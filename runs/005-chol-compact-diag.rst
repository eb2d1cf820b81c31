Run 7: chol placed with the compact diagonal unit
=================================================

The top at ``MAC_COLS`` = 1 with the compact diagonal unit (commit 726eba4), placed with the
MAC_COLS = 1 partition views and the north partitions moved against the north core edge.

::

  worst slack max -7.328
  tns max -13472.479
  Design area 3862191 um^2 75% utilization.

==================================== ============== ==============
figure                               run 3          run 7
==================================== ============== ==============
synthesized cells of the top         100,019        63,358
placed cells, without taps           122,097        85,615
WNS (ns)                             -1.820         -7.328
==================================== ============== ==============

The top shrank by a third, but every failing path now lies in the new diagonal unit, which closed
timing only in a quick synthesis without wires. The worst paths run about 50 gates deep, for
example from ``u_diag.u_inverse.product_sum_q[3]`` to ``u_diag.root_slot[0][8]`` (12.4 ns of logic
before setup), through the floating point add of the inverse and the root seed. Repair then added
about 22,000 buffers. The fix is register stages in those paths; the partitions, the SRAM band and
the rest of the top meet timing.

Not checked: clock tree, routing, hold.

Register stages in the diagonal unit (commit after 47aa5b3) took its worst register-to-register
arrival in a synthesis of the unit alone, through the flow's recipe at ss, from 11.04 ns to 8.56 ns,
and the endpoints over 9 ns from 610 to 0. The root now comes from the product register one stage
later, a pivot register sits in front of the seed table, and the input shift and output exponents
are registered. The latency grows from 206 to 215 cycles, and the bench's factor_cycles reads 3,521.
The top has not been placed again with it, so the placed slack above is still that of run 7. The
remaining deep path is the operand select in front of the factor multiplier's Booth tree.
