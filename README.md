# Chipiona-CHOL

Chipiona-CHOL is a blocked Cholesky factorization unit for a navigation and sensor-fusion
processor, in sky130hd at 83.3 MHz. It takes a symmetric positive definite covariance matrix of up
to 64 states as 8x8 tiles of 16-bit mantissas with a shared 8-bit exponent per tile, and returns
the lower factor. The top level `chol` holds four 512x32 and two 256x32 SRAMs, the diagonal unit,
the sequencer, the operand and write-back paths, the streams and the register ring. The 8x4
multiply-accumulate grid is a hardened partition, `mac_quad`, placed four times.

![chol routed](doc/images/chol_routed.png)

The top routed on the 3298.2 x 2638.4 um die at a placement density of 0.5: run 70's detailed
route before its antenna rounds, taken through the finish stage in a scratch checkout (run 71).
The logic fills the middle channel between the SRAM rows, where the route spent its last
iterations, and leaves the west and east corridors nearly empty.

![chol placed](doc/images/chol_placed.png)

The top placed on the 2925.6 x 2339.2 um outline (run 22, a trial on earlier partition views).

![mac_quad placed](doc/images/mac_quad_placed.png)

The partition placed with its four row regions reaching down to a 20 um band along the pins
(run 27, commit a328b32).

![mac_quad routed](doc/images/mac_quad_routed.png)

The partition routed, after its second ECO round (run 54, scratch checkout of commit 1cfffa6,
signed off as run 56).

**Status: the partition is signed off, the top is not.** The partition's sign-off passes: SIGNOFF
PASS with the lock compared (run 56, on run 54's database in a scratch checkout of 1cfffa6).
Setup is met by 0.166 ns at ss and hold by 0.072 ns at ff. The ECO now runs in two rounds with an
extraction between them, and the second round repaired the slew and capacitance pins that the
first round's antenna diodes had broken (15 and 3 at ss in run 51). The ECO stage keeps every
net's stored guides and reroutes around the changed cells only. The main build now holds that
database, and its sign-off there passes too (run 60), and again at the current RTL, after the
top's unload register slice (run 76).

The top's detailed route converges on the 3298.2 x 2638.4 um die at a placement density of 0.5
(run 53: 0 violations after 35 iterations and 3 h 45 min), but that route's antenna round moved
2,874 cells and was stopped before the stage wrote its database. The first routed sign-off of the
top (run 47, scratch, no antenna round and no ECO) reached every check: drc, equiv, gatesim,
routing, power, macros and the SDC checks pass; setup misses by 4.203 ns at 2,335 endpoints and
hold by 0.032 ns at ff; 579 nets break the antenna rule, 2,794 pins the slew limit at ss, and the
clock pins' slew at tt reaches 963 ps against 150 ps. The crossings check passes (run 55).

Since then setup is repaired in a stage of its own after global route, the unload port has a
register slice (commit 47407b5), and the bench has a sink that waits for tvalid, which catches the
slice's one surviving hand mutant (3a84cfe). Run 64's detailed route did not converge (33,050
violations at its ninth iteration). Run 69 found why: the global-route stage's antenna repair had
inserted 25,834 diodes on its estimate (97,346 cells against 69,806 after the clock tree), and the
route began at 221,992 violations, against 115,822 for run 43, which had no antenna repair before
detailed route. The top now repairs antennas by jumpers before detailed route and places diodes
only on routed wires (4152b2a), routes with run 53's adjustments again (e5f5256), and its ECO
rounds repair setup as well as hold on the extracted wires (6322264). In run 70, with all of
this, the setup-repair stage ended at -1.319 ns (TNS -276.0 ns) on global-route parasitics, and
the detailed route converges (161,357 violations at its first iteration, 250 at its seventeenth),
but its tail takes about 15 minutes an iteration. It ended after 2 h 50 min with 10 shorts and 1,721 nets
over the antenna rule. A scratch sign-off of that route, before any antenna round or ECO (run 71,
all checks but drc and mutants), met hold at every corner, the slew, capacitance and clock-pin
slew limits, and missed setup by 2.627 ns at 1,725 endpoints. It also found a defect of the
clock-tree stage: the tree builder had left the clock pins of two clock gates on no net, so four
registers took no clock and the final netlist failed the bench, with equiv, rtl, crossings,
constrained, power and ir failing on the same registers. flow/clock_top.tcl now reconnects such
pins after the tree and stops the stage on any left open (runs 74 and 75).

The top was routed again from its clock tree at 41e27a7 (run 78): -0.792 ns after the tree with no
clock pin left open, -1.319 ns (TNS -157.6 ns) after the setup-repair stage, and a detailed route
that follows run 70's (154 violations at its 22nd iteration) with a tail of 13 to 22 minutes an
iteration on one worker, at two spots of the channel's west part; it was still running at this
stop. An antenna round after detailed route proved to be another detailed route of about the same
size: the router keeps every wired net for three iterations, so the 1,960 rerouted diode nets end
in shorts against fixed wires (73,567 violations after the round's first iteration, run 82), and
a route there can stop on a pin without an access point (DRT-1231). The rounds now run as steps
in sessions of their own at a 10% margin (7,289 diodes against 10,076) and start a stopped route
again (c3bfd4c), not yet run to the end on the top. The top's ECO rounds cannot repair setup on a
routed top: the resizer stops the session in the global router, which an ECO session does not
load (run 83), so they repair hold, slew and capacitance only again (a358e4b). A placement density
of 0.4 helped the placement and the tree but left the setup repair and the route's first
iterations where 0.5 has them (run 79). Record 034 holds these runs. The antenna rounds, ECO and
whole sign-off of the top are still to come. The
partition's sign-off passes again at the current RTL (run 76). The
clock tree is built for the clock-pin slew limit (8 pins over 150 ps at tt on placement
parasitics, run 58), with skew of 0.905 ns by the flow's report against 0.7 ns (run 69); that
report sets early-derated arrivals against late-derated ones, and the project's own measure
(late arrivals only, in the flat timing) has not yet run on a routed top. The diagonal unit,
about 34,000 of the top's 54,293 cells against 6,000 planned, is the main source of the channel's
wire. `make signoff` from a clean checkout has not yet reached the top. Every open item is listed
in `signoff/pending` and in the table below.

## Targets and results

Figures name the commit and the run (runs/index.rst) that produced them. Timing is at
ss_100C_1v60 with 5% derates and 0.36 ns setup uncertainty; before routing it rests on estimated
wires, and figures that depend on the SRAMs rest on their typical-only model and are estimates.

| target | requirement | measured | commit, run | state |
|---|---|---|---|---|
| core clock, mac_quad | 12.0 ns at ss with OCV | +0.166 ns at ss in the passing sign-off after the second ECO round (run 56); +0.167 ns after one round (run 51); -0.108 ns before the ECO (run 42) | 1cfffa6, run 56 | met |
| core clock, chol | 12.0 ns at ss with OCV | -2.627 ns at 1,725 of 21,537 endpoints (TNS -1,179 ns) in the sign-off of run 70's route before its antenna rounds and ECO (run 71, scratch); -4.203 ns at 2,335 of 19,457 endpoints in the first sign-off of a routed top (run 47, scratch); in the main build at 4152b2a, -2.026 ns (TNS -577.5 ns) at the end of global route and -1.319 ns (TNS -276.0 ns) after the setup-repair stage, on global-route parasitics (run 70; run 64 at 4da19fe: -2.651 ns); at 41e27a7 -1.319 ns (TNS -157.6 ns) after that stage (run 78); the ECO rounds' setup repair stops on a routed top (run 83) and is off again | scratch, 4152b2a and 41e27a7, runs 47, 70, 71, 78 and 83 | open |
| hold | met at ff | mac_quad +0.072 ns at ff in the passing sign-off (run 56); chol +0.040 ns, met at every corner in both modes in the sign-off of run 70's route before its ECO (run 71, scratch), -0.032 ns at ff in run 47 | runs 56 and 71 | met for the partition; met for the top in a scratch sign-off of a defective route (see the status) |
| insertion delay | at most 6.0 ns from the corner pin | top's sinks 4.603 to 5.508 ns at ss after the setup-repair stage on global-route parasitics (run 69), 4.604 to 5.549 ns in run 64, 5.14 to 5.58 ns after the clock tree of 6b23290 (run 58, scratch), 4.989 to 5.945 ns with the earlier tree (run 49), 5.020 to 6.078 ns before the gate copies (run 43); partition port registers at a mean of 1.958 ns inside the partition (run 42) | e5f5256 and 6b23290, runs 58 and 69 | met on global-route parasitics, not yet on a routed top; estimate |
| clock skew | within 0.7 ns across the core domain | 0.905 ns by the flow's report at ss after the setup-repair stage (run 69; early against late derates), 0.945 ns in run 64, 0.924 ns after the clock tree of 6b23290 (run 58, scratch), 0.956 ns with the earlier tree (run 49), 1.058 ns before the clock gates were copied (run 43); 0.232 ns inside the partition by the sign-off's figure (run 42) | e5f5256, runs 42, 58 and 69 | open, estimate |
| clock-pin slew | at most 150 ps at tt (sign-off's clocks check); the requirements ask for the tree to meet it at the slow corner | mac_quad passes (run 56); chol: 8 pins over 150 ps at tt (worst 175 ps) and 343 over at ss with the tree of 6b23290 on placement parasitics (run 58, scratch), 963 ps at 5,158 pins in the routed scratch of run 47; the sign-off's clocks check finds no clock pin over on run 70's route (run 71, scratch) | 6b23290 and 4152b2a, runs 56, 58 and 71 | met for the partition; met for the top in a scratch sign-off |
| global route | no overflow | mac_quad: 0 overflow (run 37), 0 route violations after both ECO rounds (run 54); chol: 0 overflow on the new die (runs 40, 43, 52, 62 and 64), and 0 route violations after 35 iterations in the main build (run 53, before its antenna round); run 70's route ended with 10 shorts after 30 iterations; at 41e27a7, 0 overflow and 154 violations at the route's 22nd iteration, running at this stop (run 78) | 1cfffa6, ff11e9e, 4152b2a and 41e27a7, runs 53, 54, 70 and 78 | met for the partition; open for the top |
| partition channels | at most 40 um | 39.56 um | c87faaf | met |
| partition starting utilization | 50% | 50.2% of the core when placement starts, 55.9% in the database of run 42 (own check) | bea4eb1, run 42 | met |
| top utilization (own floorplan check) | the settings' 40 to 65% | 12.5% of the core beside the macros on the new die | bea4eb1, run 40 | open: the range was never derived for the top |
| bank read and pivot paths | 4 and 3 cycles | 4 and 3 register stages in all four partitions (own check) | c87faaf | met |
| MAC columns per partition | 1 to 2, by the cell-count rule | 1 (the rule's choice, plan Cell count) | b982fc5 | decided |
| factor cycles, 64 states | at most 5,000 after the last load beat at MAC_COLS = 1 | 3,521 (`FIGURE factor_cycles`) | a293a8f, bench workload | met; the locked goal states 3,000 (MAC_COLS = 2) |
| trailing update interval | 32 cycles at MAC_COLS = 1 | 32 (`FIGURE update_cycles`) | a293a8f, bench workload | met; the locked goal states 16 (MAC_COLS = 2) |
| cells of the top (synthesized) | at most 45,000 (1.5 x 30,000) | 54,293 with the unload register slice (53,780 before, ebfc1a2, run 26) | 47407b5, run 64 | open: the diagonal unit |
| cells, 4 x partition + top | about 87,000 placed | about 179,900: 26,880 per partition without taps and filler (run 50) and 72,365 in the top's routed scratch database of run 71 (74,049 in run 47) | a753965 and 4152b2a, runs 50 and 71 | open |
| bench on RTL | every run passes | 15 of 15 runs (`signoff run`, lock, design and bench only), with the waiting unload sink | 3a84cfe, run 66 | met |
| coverage | 90% of lines and branches | mac_quad 100% and 97.5% (002eab1, run 14); chol 99.2% and 97.7% | 3a84cfe, run 66, `signoff run` coverage and mutants only | met |
| mutants | 26 of 30 and 14 of 20 | mac_quad 28 of 30 and 19 of 20 (002eab1, run 14); chol 27 of 30 and 19 of 20, and the one surviving hand mutant of the unload slice now caught | 3a84cfe, run 66, `signoff run` coverage and mutants only | met |
| scan chains | shift through every chain | mac_quad 2 of 2 pass on the final netlist after the second ECO round (own script, 1,387 and 1,388 flops, run 54) and on run 50's (run 51) | 1cfffa6, run 54 | met for the partition |
| control outputs after reset | no unknown | pass (own four-state script) | e83a820 | met |
| flat timing, partition port budgets | non-negative in all four placements | worst +0.186 ns on placed databases with ideal clocks | c87faaf | estimate; routed views not yet made |
| static IR drop | 3% per rail, 1.5% per level | mac_quad passes in the sign-off's ir (runs 51 and 56), 0.0076% (0.137 mV) from its met4 pins as ideal supplies on run 42's | runs 42 and 51 | met for the partition alone; the top passes ir in its scratch sign-off (run 47), with ideal supplies on its met5 pins |
| DRC, LVS, antennas | clean | mac_quad: the sign-off's drc, lvs, routing, antenna and electrical checks pass after the second ECO round (run 56); chol: the first routed sign-off (run 47, scratch) found 579 nets over the antenna rule (no antenna round had run) and 187 faults at the partition's edge, from views and GDS of two different partition databases; its drc passed, with the macros as black boxes and density not checked; run 70's route before its antenna rounds (run 71, scratch, drc not run): 10 route shorts, 7 of them seen by lvs, and 1,721 nets over the antenna rule; electrical passes; an antenna round on that route takes 7,289 diodes at a 10% margin and routes again about as much as a whole detailed route (runs 81 and 82, scratch) | 1cfffa6, 4152b2a and c3bfd4c, runs 47, 56, 71, 81 and 82 | met for the partition; open for the top |

Two locked goals of the top level state the figures of MAC_COLS = 2; at MAC_COLS = 1 the
requirements accept 32 and 5,000 cycles, so these stand as pending items with that reason.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `chol_pkg.sv` holds `MAC_COLS` and the control fields |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact reference model, cycle-level schedule model, test case generators |
| `tests/` | model tests, generated bench cases (`tests/cases/`), scan and four-state checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings by level |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | plan, interface specification, design review, verification, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy and pytest, the sky130A PDK with the sky130 SRAM macros at `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS
counts as signed off.

## Use

    make test                      # model tests and checks of generated files (the test command)
    make place LEVEL=mac_quad      # synthesis to placement of the partition
    make finish LEVEL=mac_quad     # clock tree, routing, ECO, final database and GDS
    make views LEVEL=mac_quad      # the partition's LEF and Liberty from its final database
    make finish LEVEL=chol         # the top, on the partition's views
    make signoff                   # both levels to GDS, the sign-off command and our own scripts
    make xcheck                    # four-state simulation of the RTL after reset
    make scan-sim LEVEL=mac_quad   # scan shift through every chain of the placed partition
    make flat-timing               # both levels flat in OpenSTA, with partition port budgets
    make check-targets LEVEL=chol  # channels, halos and register stages
    signoff run signoff/chol.toml --only lock,design,bench

Each of our own checks has a `test-` target that runs it once on a bad input and requires it to
fail there. `build/` holds every generated file and is not committed.
