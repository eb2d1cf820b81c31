Run 26: the top on the L-window change, to the end of global route
===================================================================

Run 26 is a scratch build of the top at 4 threads: the RTL of ebfc1a2 (the diagonal unit's L
window held unshifted), the flow and settings of 918bb6d, and the partition's views of its
placement (the views of run 22). It was to show what the top's global-route parasitics leave once
the L window's path is gone, and it ran the global-route stage twice from the same clock tree.

============================================ ================ ================
figure                                       run 22           run 26
============================================ ================ ================
cells after synthesis                        53,578           53,780
WNS placed (ns)                              -0.426           -0.225
WNS after the tree and repair (ns)           -0.119           -0.346
global route overflow, usage                 0, 32.3%         0, 33.2%
global route wire (um)                       7,709,266        7,970,852
WNS on global-route parasitics, no repair    -2.320           -2.400
hold on global-route parasitics, no repair   --               -0.743
============================================ ================ ================

The L window no longer appears among the failing paths. Before repair, the worst 20 core_clk
endpoints are the diagonal unit's ``factor_issue_addend`` registers (-2.40 ns) and
``u_root.seed`` (-1.96 ns). The worst hold endpoints are scan inputs of the diagonal unit's factor
store, whose capture clocks arrive late (-0.74 ns at ss), and four inputs of the south partitions.

The first global-route stage (the committed script) stopped inside ``repair_timing -setup
-hold`` with GRT-0232 (routing congestion too high), after the setup part had reached -1.277 ns.
The second ran a scratch copy of the script that repairs setup and hold in turn, each followed by
the incremental route with ``-allow_congestion``, and writes reports in between:

- setup repair: 807 buffers, 2,575 resized cells, +0.5% area; -2.400 to -1.203 ns, 184 endpoints
  left, the worst ``u_stream.out_tile_column[2]``;
- after the incremental route no congestion report was written, but the worst path became -4.367
  ns: ``u_diag.u_root.seed[8]`` drives 0.81 pF with a 3.5 ns slew (2.5 ns in the flop, 1.5 ns of
  wire) through 42 cells to ``u_diag.factor_issue_b[23]``. The nets of the root unit's
  squaring digits span up to 430 um across the middle channel in the clock-tree placement;
- hold repair: -0.743 to -0.339 ns;
- antenna repair on global-route wires, five iterations: 2,768 violations at the start, 74 pin
  violations on 30 nets at the end, after 11,447 diodes;
- the stage then stopped at ``estimate_parasitics -global_routing`` (EST-0005: no global route
  after the antenna repair) and wrote no database.

What this run leaves for the top: its global-route stage does not yet end at this size; the
diagonal unit is spread over several hundred microns of the middle channel, and the repair's
incremental routes around it can add nanoseconds; and antenna repair on estimated wires places
about 11,000 diodes. None of these was changed in this session.
