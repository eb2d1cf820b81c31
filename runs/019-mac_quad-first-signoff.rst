Run 28: the sign-off command on the routed partition, before its ECO
=====================================================================

Run 28 took run 27's routed database as it came out of the detailed route (9 router
violations, one antenna net), without the ECO stage, through finish and the three views in a
scratch copy of a328b32 (4 threads), and ran ``signoff run signoff/mac_quad.toml`` on it. The
scratch copy had no lock beside it, so the lock was not compared; this is not a sign-off of the
project, only the first reading of every check on a layout.

Result: SIGNOFF FAIL, 19 checks passed; failed equiv, rtl, routing, antenna, lvs, slack,
electrical and record.

====================== ======= ==========================================================================
check                  result  what it read
====================== ======= ==========================================================================
equiv, rtl             fail    every register differs: scan replacement and stitching were not declared;
                               with ``[[inserted]]`` (scan_en held at 0, scan ports not compared) both pass,
                               5 of 5 (d09eed1, ``--only equiv,rtl`` on the same netlist)
routing, lvs           fail    one met1 short, ``_12278_`` to ``_20078_`` at (671.1, 237.8) um, the crowded
                               spot that the router left
antenna                fail    ``_03905_`` on met3 at ``_30369_/B``, ratio 458 against 400
slack                  fail    setup, func, ss: -0.419 ns, ``rd_ctl_row[18]`` to
                               ``u_magnitude.changes_held[4]``, 21 of 5,550 endpoints, 2.926 ns in all;
                               every other mode and corner passes, hold +0.075 ns at ff
electrical             fail    648 pins over the slew limit and 136 over capacitance at ss, most behind
                               antenna diodes; the ECO stage repairs them (121 and 17 nets on its own
                               parasitics)
record                 fail    ``runs/signoff.csv`` has no row for mac_quad yet
drc                    pass    3 of 3 (density not checked)
power, ir              pass    24.5 mW at tt on the bench workload; static drop 0.0075% on each rail from
                               the met4 pin shapes as ideal supplies
others                 pass    design, size, structure, placement, crossings, grid, parasitics, corners,
                               exceptions, clocks, constrained, sdc, bench, coverage, gatesim, mutants
====================== ======= ==========================================================================

The figures line of the run: 25,801 synthesized cells, core 365,450 um2, cell area 204,680 um2,
wire 1.257 m, 24.5 mW, setup slack -0.419 ns, hold slack +0.075 ns, 11,246 timed endpoints.

The main build's ECO stage on the same database repaired the slew and capacitance misses and met
setup and hold on its own parasitics, spread 72 cells around the router's violations and destroyed
the wires of 575 nets. Its detailed route then began as a full route (108,668 violations after the
first iteration) and was still running when this record was written.
