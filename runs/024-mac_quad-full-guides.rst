Run 32: the partition routed, and an ECO that routes with every net's guides
============================================================================

Run 32 is the main build of the partition at 8 threads from run 30's global route (the global-route
stage of 1180326), with the detailed-route stage of 5b8245d, whose antenna rounds route with every
net's guides again.

Detailed route
--------------

The first route of 40 iterations went from 30,242 violations to none at the 39th, as in run 30.
Three antenna rounds followed, each a route of the whole partition from its wires:

============ ============ ======== ======================================
round        antenna nets diodes   violations, first and last iteration
============ ============ ======== ======================================
first route  --           --       30,242 to 0
1            41           130      11,102 to 0
2            11           34       3,037 to 0
3            3            5        775 to 0
after        0            --       --
============ ============ ======== ======================================

The stage took 3 h 23 min and wrote a database with no route violations, no antenna violations and
no net without wires (``reroute_check_open``).

Extracted timing
----------------

The slow corner, extracted with the kit's maximum rules, read very differently from the global
route's +0.538 ns::

  corner ss_100C_1v60
  worst slack max -2.396 min 0.336, tns max -247.469 min 0.000
  corner ff_n40C_1v95
  worst slack max 3.723 min 0.049, tns max 0.000 min 0.000

The worst path runs from ``g_row[2].g_mac[0].u_mac.select_current[5]`` through ``_38755_``
(nand4_1), whose net ``_11828_`` carries 0.187 pF at a slew of 5.62 ns to two loads. Its three pins
lie within a box of 45 x 139 um, but its global-route guides in run 30's database reach from x =
724.5 to 1,076.4 um: the global route took it 300 um east and back, and the detailed route
followed. The global-route stage repairs slew on the parasitics of its incremental routes and then
routes the whole design again, to clear the gcells that those left over; that last route is not
estimated, so a detour made there reaches the detailed route unrepaired. Other nets, such as the
one of ``staged[267]``, have slews of 1.6 to 3.9 ns and up to twelve antenna diodes each.

ECO with guides on the changed nets
-----------------------------------

The ECO stage of 1180326 repaired 29 slew and 11 capacitance violations (27 cells resized, two
buffers) and one hold endpoint. Its setup repair then found no violation: the resizer timed the
new nets on wire-load models (``EST-0027``), and the worst paths had gone with the slews. It moved
30 cells and routed their 117 nets with the guides of the other 25,842 cleared::

  violations by iteration: 837, 156, 99, 31, 26, 26, 21, 21, ... 21, 41, 41, 41, 41
  reroute: 1857 nets without wires are routed again

So the router had ripped up 1,857 fixed nets around the changed ones, as the antenna rounds of run
30 had done with 674. The stage was stopped.

ECO with every net's guides
---------------------------

947dd6d routes the ECO, and its antenna rounds, with every net's guides and the level's own 40
iterations. Its route began at 67,193 violations, then 38,998 and 34,576, more than the first
route of the partition (30,242). In a new session the ECO's incremental global route writes fresh
guides for every net, and the router then routes every net again (run 27's ECO began at 108,668
for the same reason), so this ECO costs a whole route and its antenna rounds. It was still running
when this record was written, and its result is not part of this record.

Sign-off of the routed database (run 35)
----------------------------------------

Run 35 took run 32's routed database, as the detailed route left it, through the finish stage of
947dd6d in a scratch checkout (the ECO passed over), and ran ``signoff run`` on it with 6 jobs::

  PASS  routing      6 of 6 items passed
  PASS  lvs          9 of 9 items passed
  PASS  drc          3 of 3 items passed
  PASS  antenna      1 of 1 items passed
  PASS  ir           2 of 2 items passed
  FAIL  electrical   1 of 13 items passed
    fail slew/func/ss_100C_1v60: 161 pins over; worst _38755_/Y 5.624 ns (at most 1.488)
    fail capacitance/func/ss_100C_1v60: 28 pins over; worst staged[267]$_DFFE_PP_/Q 267.9 fF
  FAIL  slack        29 of 30 items passed
    fail setup/func/ss_100C_1v60: -2.3958 ns ... 161 of 5550 endpoints miss, by 247.5 ns in all
  ERROR record       runs/signoff.csv has no row for mac_quad
  SIGNOFF FAIL mac_quad (not signed off): 24 passed; failed: slack, electrical, record

Every other check passed, among them equivalence, crossings, the grid, gate-level simulation,
coverage and mutants. The worst hold path, at ff, is +0.066 ns (``rd_ctl[7]`` to
``rd_ctl_row[23]``). The record check fails because a scratch run does not record figures; the
figures go to runs/signoff.csv from a run of the main build. In the same scratch build the scan
shift through both chains of the final netlist passed (1,387 and 1,388 flops), and the
utilization check passed (50.2% at the start of placement, 55.8% final).

==================================== ====================== ======================
figure                               run 28 (run 27 route)  run 35 (run 32 route)
==================================== ====================== ======================
setup at ss                          -0.419 ns              -2.396 ns
failing endpoints, TNS               --, -2.926 ns          161, -247.5 ns
hold at ff                           +0.075 ns              +0.066 ns
slew pins over at ss                 648                    161
route violations (router)            9                      0
routing, LVS, antenna                fail, fail, fail       pass, pass, pass
DRC                                  pass                   pass
cell area (no taps or filler)        204,680 um2            206,093 um2
==================================== ====================== ======================

What remains in the partition is a handful of nets that the last global route took a long way
round, and their slews. The next round checks slew and capacitance on that last global route and
repairs what it finds before the detailed route, where a repair costs no new route.
