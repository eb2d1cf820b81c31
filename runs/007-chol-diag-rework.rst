Run 9: chol placed with the reworked diagonal unit
==================================================

The top at commit a293a8f, where the diagonal unit's operand selects sit ahead of the issue
registers and its stores have clock gates, placed with the partitions' channels at 39.56 um.

::

  worst slack max -0.013
  tns max -0.021
  Design area 3687330 um^2 72% utilization.
  Timing Repair Buffer                  15379  122298.54
  Clock gate cell                         112    2522.42

==================================== ============== ==============
figure                               run 8          run 9
==================================== ============== ==============
synthesized cells of the top         63,452         53,578
WNS at placement (ns)                -1.954         -0.013
TNS at placement (ns)                -95.8          -0.021
placed cells, without taps           81,277         66,582
repair buffers                       21,083         15,379
==================================== ============== ==============

Two endpoints miss by 13 and 7 ps, both in the diagonal unit (``inverse_phase`` to ``w_shift``,
``factor_step`` to ``factor_issue_addend``). That is within the 0.6 ns the trial netlist allows,
and the clock tree stage repairs it against propagated clocks. Global placement still inflates
the cells by 82% for routability, which the global route of the top will judge.

Not checked: clock tree, routing, hold.
