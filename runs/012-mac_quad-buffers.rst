Run 16: mac_quad's long wire was buffers placed too early
=========================================================

Run 14's global route of the partition ended at 4,113 gcells over with 2.11 m of wire at 85% usage.
Half of the placed half-perimeter wire length (626,000 of 1,123,000 um) sat on 2,422 buffer nets,
260 um each on average, and many of them ran across all four MAC rows:

::

  placed HPWL by net name, run 14 clock tree database
  netN (placement buffers)     626099 um   2422 nets
  _N_  (synthesis nets)        289557 um  20324 nets

Three causes were found by tracing each buffer net back to its driver:

- The timing-driven placer kept the buffers of its repair_design calls
  (``keep resizer changes at: 1``). The first call came at 63% overflow, when the cells were still
  spread out, and the loads moved away afterwards. It also removed and replaced ABC's buffers at
  that point.
- Yosys merged each MAC unit's copies of its accumulator controls (write enable, start selects),
  which the RTL keeps apart for each row, into one flop per bit that drove all four rows
  (``g_row[0]...write_enable[2] <- g_row[2]...write_enable[2]$_SDFF_PN0_``). 60 flops were merged.
- The readout set select drove all 320 accumulator bits from one pin register across the partition.
  It set the worst placed path once the other two were fixed (+0.197 ns).

Fixes (commit cda0866): global placement removes the synthesis buffers first and runs its
timing-driven iterations without keeping repair (``-keep_resize_below_overflow 0``), so that
repair buffers the nets on the final placement; synthesis keeps the listed registers apart
(``keep_registers``); each MAC row has a copy of the readout request pin register. Trials of each
step on the same floorplan, judged at one global route of 30 iterations:

======================================== =========== ========== ========== ==========
figure                                   run 14      controls   buffers    with row
                                                     kept       removed    requests
======================================== =========== ========== ========== ==========
WNS at placement (ns)                    +2.185      +1.712     +0.197     +1.149
WNS after the clock tree, ss (ns)        +2.111      --         +0.170     +1.019
placed HPWL (um)                         1,123,000   1,131,000  963,000    --
global route overflow                    4,113 (a)   4,866 (a)  15         0
global route usage                       85%         88%        71%        67%
global route wire (um)                   2,105,000   2,169,000  1,699,000  1,613,000
======================================== =========== ========== ========== ==========

(a) after 100 or more iterations.

Removing only the timing-driven kept buffers, while ABC's buffers stayed, made the wire worse
(1.48 m of placed HPWL). Keeping the timing-driven buffers below 30% overflow gave +2.19 ns after
the tree, but 1.90 m of wire and overflow at global route, so the flow keeps none. Higher
global-route adjustments on met1 (0.5, 0.4, 0.15, 0.1 and 0.6, 0.45, 0.2, 0.15) left 3,346 and
12,017 gcells over after 60 iterations, so 0.3, 0.3, 0.1, 0.1 stay.

The same placement step applies to the top. A placement region for write-back at the top, in the
way of the row guides, stopped the placer (GPL-0305): it counted 3.36 mm2 of fixed cells against a
region of 0.44 mm2, with the region type inclusive or exclusive. The top has no guide.

Run 17: routing the partition
-----------------------------

``make views LEVEL=mac_quad NUM_THREADS=8`` on commit cda0866 continued from the trial's clock tree
database. Global route converged with no overflow in its first pass. Repair on the global-route
parasitics then left 31 slew violations, up to 3.72 ns against 1.49 ns, on nets of the magnitude
reduction that run from one row into the next (a nand4_2 at x = 838 um drives a nor4 at
x = 553 um), and the worst setup path through them missed by 1.52 ns. The ECO stage, which repairs
slew and timing on the extracted routed database, is meant to take these.

Detailed routing (64 iterations allowed, 8 threads) brought the violations down steadily, almost
all of them met1 shorts and spacing:

::

  iteration   0      1      2     3     4     5     6     7     8     9    10   11  ...  32
  violations  31623  23634  22170 9431  4224  2771  1924  1520  1341  1258 764  594 ...  29

  Viol/Layer        met1   met2
  Metal Spacing       12      1
  Short               13      3

It stayed near 29 from iteration 32 on and reached 13 by iteration 46, each late iteration taking
3 to 20 minutes, and had not ended when this record was written, so the antenna repair, the ECO, the final database, GDS and views, and
the partition's sign-off were not reached in this run.
