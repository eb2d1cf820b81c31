Run 18: the top with the new placement step, and why its global route still fails
==================================================================================

Scratch runs of the top on commit cda0866's settings (synthesis buffers removed before placement,
no kept timing-driven buffers), placed on the partition views of run 15 and clocked with partition
timing views from a clock tree stage, so that the figures are estimates.

::

  removing 2805 synthesis buffers
  worst slack max -0.310                                     (placement)
  worst slack max -0.090 min 0.228, tns max -0.166           (ss, after the tree and repair)
  worst slack max 3.522 min 0.050                            (ff, after the tree and repair)
  top registers 4.190 to 5.638 ns at ss, 1.448 ns apart

The worst placed path is the operand shift: ``u_operands.tag_excess[0]`` drives the excess-shift
select of every A operand of the north partitions through ten buffers (-0.31 ns at placement).

One global route pass gave 56,903 gcells over (run 12: 89,404), at 35% usage and 6.69 m of wire.
The overflow has moved out of bank 0 into the middle channel (y = 1000 to 1200 um) and the south SRAM
row. Almost every top cell sits in the middle channel, at 50 to 65% local density, while the
corridors and the north and south channels stay empty:

::

  cell density by 200 x 100 um bin (%), middle channel rows only
  1200   51  57  41  49  49  53  57  52  55  46  43  46  47  30
  1100   37  61  60  44  58  67  58  62  63  53  51  50  58  33
  1000   47  55  40  33  52  63  56  63  64  56  64  50  57  32

Lower placement densities spread the cells into the corridors, but did not lower the overflow and
cost timing:

==================================== ============ ============ ============
figure                               density 0.6  density 0.45 density 0.35
==================================== ============ ============ ============
WNS at placement (ns)                -0.310       -0.134       -0.877
WNS after the tree and repair (ns)   -0.090       -0.090       -0.203
global route overflow, one pass      56,903       69,080       54,677
global route wire (um)               6,687,000    7,406,000    7,566,000
==================================== ============ ============ ============

Global route with 100 congestion iterations on the 0.6 placement dropped the non-default rules of
50 clock nets (GRT-0273) and ran five rounds in 70 minutes without reaching a final report, so it
was stopped. About 250 nets cross each SRAM row, far fewer than the gaps and corridors carry,
but 17,000 of the first pass's overflow lie in gcells of zero capacity inside the south SRAM row and
the panel buffers. The nets named there, such as ``panel_read_data[28]`` and
``u_write_back.mag_se[5]``, have every pin in the middle channel (y = 922 to 955 um) and were
pushed into the macros by the crowding along the channel's south side. Two more global routes of 50 iterations on the same database took the non-default rules off the
230 clock nets first, so that the router could not drop them and start again:

========================================== ============== ===============
figure                                     adjustments    met2 0.15,
                                           of run 12      met4 0.05
========================================== ============== ===============
overflow after 50 iterations               9,296          3,893
met2 / met4 overflow                       2,915 / 1,505  891 / 625
runtime (min)                              51             48
========================================== ============== ===============

Both ran all 50 iterations in one round and were still falling. The flow now removes the clock
nets' rules at the top before global route (``clock_rules``) and holds back 0.15 of met2 and 0.05
of met4. Global route of the top has not yet converged with them.

A placement region for write-back in the middle channel could not be tried (GPL-0305, run 16). The
top is not routed.
