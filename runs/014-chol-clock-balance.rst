Run 19: balancing the top's clock tree
======================================

Scratch clock tree runs of the top on the run 18 placement (commit cda0866, earlier partition
views), so that every figure here rests on placement parasitics and the typical-only SRAM models
and is an estimate.

Run 18's tree put the top's registers 1.45 ns apart (4.190 to 5.638 ns, early minimum against late
maximum). Reading the tree per sink kind showed three parts that nothing balanced against each
other. The tree builder takes each gate's clock pin for a macro sink and gives the 112 gates a
three-level tree beside the six-level register tree:

::

  [INFO CTS-0011] Clock net "clock_tree_root" for macros has 112 sinks.
  [INFO CTS-0011] Clock net "clock_tree_root_regs" for registers has 4042 sinks.
  Path depth 3 - 3                    (gates)
  Path depth 5 - 6                    (registers)

Behind the gates, the write-back trees of 128 registers are three buffers deep and arrived at 5.4
to 5.64 ns, while small gated trees landed near 4.9 ns. Register leaves of 3 and of 40 registers
were 0.5 ns apart, and five registers sat directly on H-tree nets, one stage short, at 4.63 ns (the
"early north operand registers"). The tree builder's own delay insertion did nothing, because it
looks for paths from the tap net while the clock is defined at the port:

::

  [WARNING CTS-0179] No paths found for pin ...      (past the message limit)
  [INFO CTS-0036] inserted 0 delay buffers

The fix is in the top's clock script after the tree: the five stray sinks get a buffer of their
own, gates that arrive 0.2 ns after the register mean move up one level, and each group of sinks
with one driver is padded with a delay cell to within 0.25 ns of the latest group. The partitions
are balanced against the middle of their insertion range, and the constraints are read again after
the padding.

=============================================== ==================== ====================
figure (ss unless named, late arrivals, ns)     run 18               run 19
=============================================== ==================== ====================
ungated registers, min / max                    4.633 / 5.400        4.780 / 5.189
gated registers, min / max                      4.872 / 5.640        4.755 / 5.189
SRAM clock pins, min / max                      4.945 / 5.323        4.808 / 5.112
partition registers (pin + 1.520 to 1.644)      5.006 to 5.131       5.021 to 5.146
skew across all sinks                           1.007                0.434
skew across all sinks, ff                       0.381                0.227
early minimum to late maximum, top only         1.448                0.887
WNS / TNS after repair                          -0.090 / -0.166      -0.083 / -0.306
hold, ff                                        +0.050               +0.050
clock buffers (gates not counted)               914                  946
=============================================== ==================== ====================

Padding every group to the latest one gave 0.23 ns of skew but raised the mean arrival by 0.22 ns,
which the reset pins' bound lost one for one (WNS -0.249), so the window of 0.25 ns stands. A
smaller macro cluster diameter for the gates' tree changed nothing. The run 19 figure was taken with
the constraints read before the padding; reading them again after it gave WNS -0.049 and TNS -0.250
in one further run.

Not done: the partition's own spread of 1.42 to 2.00 ns at ss (its latest clock tree report) is
larger than the range in the earlier views used here, and the flat check across both levels has
not been run on routed views. The skew figure of the 0.7 ns limit is late minus late; with 5% OCV
derates at 5 ns of insertion, the early-against-late figure is about 0.47 ns larger. The top's
TNS is worse than run 18's (repair ends with RSZ-0062).
