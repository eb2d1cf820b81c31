Run 30: the partition routed again with repair margins at global route
=======================================================================

Run 30 is the main build of the partition at 8 threads from run 27's clock-tree database (the
clock tree and everything before it unchanged), with the global-route stage of 1180326 and the
detailed-route, ECO and finish stages of cfd3149.

Global route
------------

Two first attempts of the stage decided its last form:

- After antenna repair the stage routed the whole design again and repaired slew on that route;
  the repair stopped at once with ``[ERROR EST-0104] inconsistent parasitics state``. Nothing is
  repaired or estimated after the antenna repair now.
- With the incremental routes allowed to leave gcells over (``-allow_congestion``), the stage
  passed, and the detailed route refused its guides at once: ``[ERROR DRT-0352] Input route guides
  are congested``. 59,521 of the 237,897 guides, on 2,185 nets, were marked congested. The
  repaired design is now routed again whole before the antenna repair, and that route may not
  leave a gcell over.

============================================ ===================================================
step                                         figure (ss on global-route parasitics, hold at ff)
============================================ ===================================================
first route                                  no overflow after extra iterations; met1 74.9%,
                                             met2 81.8% of the derated tracks
slew and capacitance repair, 20% margin      327 slew and 18 capacitance nets; 312 resized, 72
                                             buffers, +1.1% area; setup +0.472 ns
setup repair, 0.5 ns margin                  1 endpoint under the margin; 1 resize; +0.538 ns
hold repair, 0.05 ns margin                  +0.072 ns
final route of the whole design              no overflow; met1 75.0%, met2 81.5%
antenna repair, 5 iterations                 360 violations; 753 diodes and 56 jumpers; none left
design area                                  209,968 um2, 57% of the core
============================================ ===================================================

Run 27, without margins, had +0.445 ns here, repaired 121 slew and 17 capacitance nets, and read
-0.419 ns at sign-off once routed.

Detailed route
--------------

The first route of 40 iterations went from 30,242 violations to none::

  [INFO DRT-0199]   Number of violations = 30242.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 41 net violations.

The first antenna round routed the 76 nets of its diodes and of the cells that they moved (guides
cleared on 25,880 others): 2,864 violations at its first iteration, 3 from the 20th to the 40th.
The scratch procedure of that commit then took in the 96 fixed nets with a guide within 1 um of
the 3 violations, which gave 9, and the next 102, which gave about 1,200 at the next start and
255 after ten iterations. The stage was stopped there, the procedure removed, and antenna rounds
limited to 20 iterations (cfd3149). The detailed route was then run again from the same global
route.

The detailed route again
------------------------

From the same global route, with cfd3149's detailed-route stage (antenna rounds of 20 iterations
on the changed nets only), the first route repeated the first attempt exactly, to the violation
(30,242 at the first iteration, none at the 40th, 1 h 45 min). Its antenna check found 41 nets.

- Round 1: 76 nets of the diodes and of the cells that they moved, guides cleared on 25,880
  others; 2,864 violations at the first iteration, 3 at the 20th.
- Round 2: 7 nets; 249 violations at the first iteration, 6 at the 20th.
- After round 2 no net broke the antenna rule.

The stage's new check then found nets without wires::

  Error: detail_route.tcl, 24 reroute: 674 nets without wires after the route: _00037_ _00062_ ...

The stage wrote no database, since the check came before ``write_db``. Run 27's routed database,
routed with every net's guides, has none (the same check, run on it by hand). The most likely
cause is that the router also rips up fixed nets around the nets that it routes, and does not route
a net that has no guides. This was not confirmed: a probe that routed one antenna net this way on
run 27's database left no net open (and its 20 iterations took the router's violations from 9 to
13). The antenna rounds went back to run 27's way, routing with every net's guides (5b8245d). The
database is now written before the check. The ECO keeps its incremental route, and gives any net
left open its guides back for up to three more routes. That repair has not yet met an open net.

Run 30 therefore has no routed database, and the partition has no final database, views or
sign-off from it. The main build's routed database is still run 27's.
