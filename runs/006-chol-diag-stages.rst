Run 8: chol placed with the diagonal unit's register stages
===========================================================

The top at commit f478028 (diagonal unit with the register stages of 33db6ba), placed on the run 7
floorplan with the placed partition views. Synthesis gives 63,452 cells, as before the stages.

::

  worst slack max -1.954
  tns max -95.785
  Design area 3787119 um^2 74% utilization.
  Timing Repair Buffer                  21083  173254.92

==================================== ============== ==============
figure                               run 7          run 8
==================================== ============== ==============
synthesized cells of the top         63,358         63,452
WNS before repair_timing (ns)        --             -4.643
WNS at placement (ns)                -7.328         -1.954
TNS at placement (ns)                -13,472        -95.8
==================================== ============== ==============

The register stages cut the failing paths from thousands to a few hundred endpoints, and every one
of them still lies in the diagonal unit. The worst runs from ``u_diag.factor_step[1]`` to
``u_diag.factor_issue_addend[59]``: the step state selects the accumulator addend and the residual
operands in front of the factor multiplier, then the Booth tree and the 60-bit add follow in the
same cycle. The fix is to decode that select one cycle earlier.

Global placement inflated the cells by 86% for routability and reverted to an overflow of 0.19,
and repair added 21,000 buffers, so the top is crowded while the diagonal unit misses timing. The
die stays at 2553.92 x 2042.72 um until the unit meets timing.

Not checked: clock tree, routing, hold.
