Runs 33 and 34: where the top's detailed route fails
====================================================

Run 31's detailed route began at 144,121 violations and cleared only 2% in its second iteration.
Runs 33 and 34 are scratch probes at 7 threads, beside the partition's run 32, to find where those
violations lie and whether the global route can be made to see them.

Where the violations lie
------------------------

Run 33 routed run 31's global-route database again for two iterations and wrote the router's
violation report (the same figures as run 31, 144,121 and then 112,971). Its 20,236 markers,
binned in 100 um squares:

================================ ========================================================
figure                           value
================================ ========================================================
markers on met1 (short, spacing) 14,377 (71%)
markers on met2 and met3         5,304
markers that touch VPWR or VGND  1,731 (met1 rails)
markers between y 900 and 1,500  20,133 (99.5%), spread from x 0 to 2,800 um
most in one square               537, and 240 or more in each of the worst 30
================================ ========================================================

Nearly every marker is in the middle channel between the two SRAM rows, which holds nearly all of the
top's logic (the diagonal unit, write-back, the sequencer and the operand paths), and the channel
fails evenly along its length. The global route saw 33.46% of the derated tracks in use over the
whole die, but the die is mostly empty corridors. It also put 2.07 m of the 6.83 m of wire on
met1, horizontal like the channel, where the cells' pins and rails leave little room. The top's
layer adjustments (met1 0.3, met2 0.15, met3 0.1, met4 0.05) let the global route count most of
met1 as free.

Global route with met1 held back
--------------------------------

Run 33 then routed run 26's clock-tree database globally with met1 0.55, met2 0.3, met3 0.15,
met4 0.1 and met5 0.1, about twice the top's own on the lower layers. Derated
met1 fell from 788,785 to 495,900 tracks. After 33 extra iterations in 75 minutes the route still
overflowed, each iteration slower than the one before, and it was stopped.

Run 34 placed the top again from the main build's scan database at a density of 0.4 in place of
0.6, to spread the logic into the corridors beside the SRAM rows, and routed it globally with the
same adjustments, without a clock tree:

=========================================== ============================== ==============================
figure                                      density 0.6 (main build)       density 0.4 (run 34)
=========================================== ============================== ==============================
worst slack after placement (ss, estimate)  -0.154 ns                      -2.372 ns
TNS after placement                         -1.242 ns                      -929.1 ns
global route with met1 held back            over after 33 extra iterations over after 88 extra iterations
                                            (75 min), stopped (run 33)     (2 h 7 min), stopped
=========================================== ============================== ==============================

Diagnosis
---------

The channel carries more wire than the lower layers can hold once their real capacity is counted,
and neither holding met1 back nor spreading the cells lets the global route find room, while the
spread placement costs 2.2 ns at once. The demand comes from the logic itself: the diagonal unit
alone is about 34,000 of the top's 53,780 synthesized cells (plan 6,000), and its nets span the
channel. Synthesized alone with Yosys's default ABC script (area mapping, not the flow's delay
script), the diagonal unit gives 23,639 cells and 207,799 um2, of which 4,112 flops hold 40% of
the area. In the top's netlist the factor store holds 1,008 of them (``g_factor_row``), the
inverse store 964 (``g_inverse_row``, ``g_inverse_diagonal``) and the L words 128, each read
through wide multiplexers. The same unit holds the top's worst setup paths, which on run 31's global route miss by
2.4 to 4.4 ns at 1,288 endpoints in 115 register groups (``u_root.seed``, ``factor_issue_b``,
``factor_issue_addend``), with more in write-back, the unload stream and the operand paths.

The top therefore needs a smaller diagonal unit before its route can close, which is RTL work. No
setting of this flow was changed by these runs.
