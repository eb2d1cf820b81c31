Run 4: schedule model
=====================

``python3 model/cycle_model.py`` at commit 6833f8d models the sequencer, the grid slots, the write
buffer and the SRAM ports at T = 8 with the load streaming in at one beat a cycle.

With the plan's first rules, a 150-cycle diagonal unit ended 3,006 cycles after the last load beat,
over the 3,000 limit. Two causes showed in the per-step chain: W(2) waited 217 cycles for the whole
of step 0 to release its panel buffer, and the update of each next diagonal tile waited about 260
cycles behind panel buffer writes. Releasing the buffer slot by slot, and letting the update of the
next diagonal tile pass a waiting write, fixed both.

========================= ============= ==============
diagonal latency (cycles) plan rules    revised rules
========================= ============= ==============
120                       2,813         2,316
150                       3,006         2,430
200                       3,288         2,637
250                       3,573         3,092
========================= ============= ==============

The minimum update interval is 16 cycles in every case. The RTL with the revised rules and the
184-cycle diagonal unit measured 2,446 cycles in the bench's workload (``FIGURE factor_cycles``).
