Runs 39 and 42: the partition's main-build route and its sign-off
=================================================================

Run 39 is the main build of the partition at 12 threads from run 37's global-route stage (54e9655,
with the repair on the last whole route), continued from where run 37 stopped. Run 42 takes its
routed database through the finish stage in a scratch checkout of bea4eb1 with the ECO skipped, as
run 35 did for run 32, and runs ``signoff run signoff/mac_quad.toml`` on it at 4 threads.

Detailed route
--------------

The first route began at 27,103 violations and ended at 0. Three antenna rounds followed, each a
whole route from the existing wires with every net's guides::

  [INFO ANT-0002] Found 33 net violations.
  [INFO GRT-0015] Inserted 107 diodes.
  [INFO ANT-0002] Found 13 net violations.
  [INFO GRT-0015] Inserted 45 diodes.
  [INFO ANT-0002] Found 7 net violations.
  [INFO GRT-0015] Inserted 21 diodes.
  [INFO ANT-0002] Found 0 net violations.
  route violations 0

The stage took 7,261 s and its open-net check passed.

Sign-off of the routed database
-------------------------------

=========================================== ======================== ========================
figure                                      run 35 (run 32's route)  run 42 (run 39's route)
=========================================== ======================== ========================
setup, func, ss                             -2.396 ns, TNS -247.5    -0.108 ns, 1 endpoint
                                            at 161 endpoints
hold, ff                                    +0.066 ns                +0.072 ns
slew pins over at ss                        161 (worst 5.624 ns)     87 (worst 2.987 ns)
capacitance pins over at ss                 28                       14 (worst 305.4 fF)
drc, lvs, routing, antenna                  pass                     pass
ir                                          0.0076%                  0.0076% (0.137 mV)
cell area                                   --                       206,608 um2
=========================================== ======================== ========================

The project's own scripts on the same database: the scan shift passes through both chains (1,387
and 1,388 flops) on its netlist, and the utilization check passes (50.2% at the start of placement,
55.9% in this database).

Every ``signoff`` check passes but slack and electrical, which are open on their pending rows, and record,
which fails because runs/signoff.csv has no row yet and a scratch run does not record.

The one setup miss runs from ``rd_ctl_row[18]`` to ``u_magnitude.changes_held[23]``. The slew misses
sit on a few nets: the worst is the scan hop from ``b_in[2]`` to
``g_row[1].g_mac[0].u_mac.u_multiplier.sum_held[27]/SCD``, whose net carries an antenna diode and
205.4 fF, and the next is ``g_row[2].g_mac[0].u_mac.accumulator[234]/Q`` at 305.4 fF. Run 35's long
detours are gone, so the repair on the last whole route did what it was meant to. The nets that
remain were not traced one by one; their extracted load is above what the global route's
parasitics gave the repair, and some of them carry the antenna rounds' diodes.

The ECO stage
-------------

The main build went on into its ECO stage, which read the extracted figures (-0.108 ns, hold
+0.070 ns), resized 12 cells and inserted 2 buffers for 17 slew and 5 capacitance misses, and
resized one cell for setup. Its route then started again from every net, as in the earlier
attempt: 25,152 violations at the first iteration, 1,279 after eleven, and from there about ten
minutes an iteration on one thread, since the last violations are few and close together. It was
still running when this record was written, and its figures are not part of this record.
