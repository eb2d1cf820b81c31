Runs 98 to 100: the top's gap mouths and placement density, and its route
==========================================================================

The top at 0764bcb (run 97) placed and built its clock tree, but its global route would not
converge in the middle channel. More capacity there at global route did not help (run 98). The
placement was then spread: 80 um of each SRAM gap's mouth in the middle channel was kept free of
cells, and the placement density lowered, at 0.45 in the main build (run 99, 4a588ce with both changes
in its settings, not committed at that value) and at 0.40 in a scratch checkout (run 100). Both routed with no gcell over; 0.40 ended the setup-repair stage at
-0.373 ns and became the settings (1e53deb).

Region adjustments at global route (run 98)
-------------------------------------------

Both routes start from run 97's clock-tree database, with the rip-up iterations of the stage
(``-congestion_iterations 100``), at 12 threads.

=============================== ================================ ===============================
figure                          dab9dcc: met3 and met4 at 0 in   scratch: met2 at 0.05, met3 and
                                {1550 1100 2050 1550}            met4 at 0 in {1400 1000 2400
                                                                 1700}
=============================== ================================ ===============================
end                             GRT-0230 after 91 iterations,    GRT-0230 after 69 iterations,
                                then GRT-0116                    then GRT-0116
overflow                        148 (met1 9, met2 5, met3 82,    2,649 (met1 379, met2 876, met3
                                met4 48, met5 4)                 656, met4 689, met5 49)
wire                            10,659,637 um                    10,584,738 um
=============================== ================================ ===============================

Run 97's route, with the layer adjustments alone, had left 8 gcells over. The 148 overflows of
dab9dcc lie on 55 gcells between x = 1,300 and 2,050 um and y = 1,000 and 1,750 um: down the
channel's centre column near x = 1,500 um, along x = 2,000 um below bank 1's west edge, and at
the mouth of the gap between panel 0 and bank 1 (x = 1,889 to 2,021 um), 11 of them in the 100 um
squares at x = 1,800 to 1,900 um, y = 1,600 to 1,800 um. The region adjustments are removed
(1e53deb).

Where the cells were (run 97's clock-tree database)
---------------------------------------------------

The cells' area in 100 um squares, taps and fill left out, read from the database: the middle
channel (y = 905 to 1,731 um) is filled to between 40 and 81% of each square from x = 600 to
2,600 um, the most in the row just below the north SRAMs (y = 1,600 to 1,700 um), where the
squares from x = 1,800 to 2,200 um, below the gap between panel 0 and bank 1 and the west end of
bank 1, hold 73 to 81%. The west and east corridors (x below 500 um and above 2,800 um) hold
nothing. The placer had packed the channel beyond its target of 0.5 after timing repair and the
clock tree, and the nets through the gaps fan out where the cells are densest.

Two changes went into one placement, since each alone was judged from the same map:

* soft blockages over the first 80 um of the middle channel below the north gaps and above the
  south gaps (x = 1,282.6 to 1,409.26 um and 1,889.04 to 2,020.9 um), so that the nets through
  the gaps fan out over free rows;
* a lower placement density, so that the channel's logic spreads toward the corridors.

The main build and run 100 (scratch)
------------------------------------

``make finish LEVEL=chol BUILD_DIR=build/chol NUM_THREADS=7`` from the floorplan, the main build
at 0.45 (run 99) and a scratch checkout with the same files and 0.40 (run 100), side by side, on
the synthesis of run 97 (54,389 cells):

=============================== ================================ ===============================
point                           0.45 (run 99)                    0.40 (run 100)
=============================== ================================ ===============================
global placement                896 s, routability congestion    932 s, 1.121
                                1.144 at the end
placement                       -0.334 ns (TNS -2.529 ns), 501 s -0.123 ns (TNS -0.629 ns), 524 s
clock-tree stage                -0.404 ns (TNS -3.446 ns), hold  -0.491 ns (TNS -5.549 ns), hold
                                +0.050 ns at ff, 828 s           +0.048 ns at ff, 918 s
first whole route               0 overflow after 23 iterations   0 overflow, 2 min 58 s,
                                (5 min 25 s), 9,031,561 um       9,025,676 um
before repair                   -5.775 ns (TNS -901.8 ns)        -2.015 ns (TNS -640.9 ns)
after the slew and capacitance  -3.945 ns                        -1.867 ns
repair
end of the stage                -3.945 ns, hold -0.001 ns; no    -1.867 ns (TNS -579.1 ns), hold
                                incremental route left a gcell   +0.051 ns; no incremental
                                over; 2,841 s                    route left a gcell over; 1,832 s
setup-repair stage              stopped at its start: EST-0005   -1.864 to -0.373 ns (TNS -9.181
                                (no global route to estimate     ns) at ss, hold +0.052 ns at ff,
                                from) on the stage's database    872 s
=============================== ================================ ===============================

Both placements route with no gcell over, with 15% less wire than run 97's failing routes. At
0.45 the worst path before repair runs from u_diag.l_written into u_diag.factor_issue_b[0]. The
setup-repair stage could not read back run 99's global route from its database; the same load in
a session of its own fails the same way, while run 100's database loads. The cause was not
sought, since run 100 was better at every timing point after placement.

The detailed route of run 100
-----------------------------

``make detail_route LEVEL=chol BUILD_DIR=build/chol NUM_THREADS=14`` in the scratch checkout,
from run 100's setup-repair database, with the flow's 16 iterations (flow/route_top.tcl).
Violations after each iteration:

=========== ===================================================================================
iterations  violations
=========== ===================================================================================
1 to 7      166,706; 131,725; 127,383; 45,607; 24,097; 15,427; 10,972
8 to 14     9,244; 7,125; 5,498; 2,547; 1,817; 1,348; 1,040
=========== ===================================================================================

The first three iterations took about 8 minutes each on all workers; the 13th and 14th took about
30 and 25 minutes, mostly on one worker. The route began with more violations than run 43's
(115,822) and run 53's (119,705), and after 14 iterations stood above run 78's 317 after 16. At
this record it was in its 15th and 16th iterations. When it ends, the databases from the
floorplan to the route are to be copied into the main build and stamped against 1e53deb's files,
which differ from the scratch checkout's only in the comment above place_density, so that the
top's next make starts at its antenna round. No part of the current top has been signed off.
