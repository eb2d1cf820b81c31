# Chipiona-CHOL

Chipiona-CHOL is a blocked Cholesky factorization unit for a navigation and sensor-fusion
processor, in sky130hd at 83.3 MHz. It takes a symmetric positive definite covariance matrix of up
to 64 states as 8x8 tiles of 16-bit mantissas with a shared 8-bit exponent per tile, and returns
the lower factor. The top level `chol` holds four 512x32 and two 256x32 SRAMs, the diagonal unit,
the sequencer, the operand and write-back paths, the streams and the register ring. The 8x4
multiply-accumulate grid is a hardened partition, `mac_quad`, placed four times.

![chol placed](doc/images/chol_placed.png)

The top placed on the 2925.6 x 2339.2 um outline (run 22, a trial on earlier partition views).

![mac_quad placed](doc/images/mac_quad_placed.png)

The partition placed with its four row regions reaching down to a 20 um band along the pins
(run 27, commit a328b32).

![mac_quad routed](doc/images/mac_quad_routed.png)

The partition routed, as its detailed route left it before the ECO stage (run 32, finished and signed
off as run 35).

**Status: not signed off.** Both levels are placed at full size and have their clock trees. The
partition is detail-routed with no route, antenna, DRC or LVS violation: its sign-off (run 35, on
run 32's routed database taken through the finish stage in a scratch checkout) passes every check
but slack and electrical, and the record check, which only a main-build run can satisfy. Setup
misses by 2.396 ns at 161 endpoints, and 161 pins break the slew limit at ss. They come from a
few nets that the global-route stage's last whole route took a long way round after the repair
(one net of two loads 45 x 139 um apart was routed 300 um east and back), so that stage's repair
never saw them. The ECO that should mend them routes the whole partition again when it runs in a
new OpenROAD session (67,193 violations at its first iteration), so it was stopped. Instead, 54e9655
repairs slew and capacitance on that last global route itself: +0.931 ns and no pin over on
global-route parasitics, where the unrepaired route read -1.192 ns (scratch run 36). The partition
is being routed again from there (run 37), and has no final database of the main build yet.

The top is not detail-routed. Its detailed route fails evenly along the middle channel, which holds
nearly all of its logic, and a global route that holds met1 back, with the cells placed at a
density of 0.6 or 0.4, still overflowed after 33 and 88 extra iterations (runs 33 and 34). The
channel carries more wire than it can hold, and the diagonal unit, about 34,000 of the top's 53,780
cells against 6,000 planned, is the main source, with the top's worst setup paths. A smaller
diagonal unit is the next RTL change. One `make signoff` from a clean checkout (run 14) reached
`signoff run` at both levels, where every check that needs a layout failed on the missing files.
Every open item is listed in `signoff/pending` and in the table below.

## Targets and results

Figures name the commit and the run (runs/index.rst) that produced them. Timing is at
ss_100C_1v60 with 5% derates and 0.36 ns setup uncertainty; before routing it rests on estimated
wires, and figures that depend on the SRAMs rest on their typical-only model and are estimates.

| target | requirement | measured | commit, run | state |
|---|---|---|---|---|
| core clock, mac_quad | 12.0 ns at ss with OCV | -2.396 ns and TNS -247.5 ns at 161 endpoints in the sign-off of run 32's routed database before its ECO (run 35); +0.538 ns on global-route parasitics (run 30), where the last whole route's detours are not seen | 2481c9b and 947dd6d, runs 32 and 35 | open |
| core clock, chol | 12.0 ns at ss with OCV | on global-route parasitics -2.463 ns, TNS -845.9 ns, without setup repair (placed partition views); 1,288 endpoints in 115 register groups, led by the diagonal unit (run 33's reading of run 31's route) | scratch, runs 31 and 33 | open |
| hold | met at ff | mac_quad +0.066 ns at ff in the sign-off of run 32's routed database (run 35); chol -0.011 ns on global-route parasitics after hold repair (run 31) | runs 31 and 35 | met for the partition, open for the top |
| insertion delay | at most 6.0 ns from the corner pin | top's registers 4.61 to 5.55 ns at ss (run 22); partition registers 5.02 to 5.15 ns (run 19) | runs 19 and 22 | met before routing, estimate |
| clock skew | within 0.7 ns across the core domain | 0.434 ns late against late across all sinks with the partitions on the run 18 placement (run 19); 0.943 ns early against late across the top's registers on the run 22 placement | 98d49ae, runs 19 and 22 | open, estimate |
| global route | no overflow | mac_quad: 0, and after the repair on the last whole route (54e9655) +0.931 ns with no slew or capacitance pin over on global-route parasitics (run 36); chol: 0 with the top's own adjustments (33.46%, run 31), but the detailed route fails along the middle channel, and with met1 held back (0.55) the global route still overflowed after 33 and 88 extra iterations (runs 33 and 34) | 54e9655, runs 31, 33, 34 and 36 | met for the partition; open for the top |
| partition channels | at most 40 um | 39.56 um | c87faaf | met |
| partition starting utilization | 50% | 50.2% of the core when placement starts, 55.8% in the final database (own check on run 35) | 947dd6d, run 35 | met |
| top utilization (own floorplan check) | the settings' 40 to 65% | 17.2% of the core beside the macros | 4490390, run 22 | open: the range was never derived for the top |
| bank read and pivot paths | 4 and 3 cycles | 4 and 3 register stages in all four partitions (own check) | c87faaf | met |
| MAC columns per partition | 1 to 2, by the cell-count rule | 1 (the rule's choice, plan Cell count) | b982fc5 | decided |
| factor cycles, 64 states | at most 5,000 after the last load beat at MAC_COLS = 1 | 3,521 (`FIGURE factor_cycles`) | a293a8f, bench workload | met; the locked goal states 3,000 (MAC_COLS = 2) |
| trailing update interval | 32 cycles at MAC_COLS = 1 | 32 (`FIGURE update_cycles`) | a293a8f, bench workload | met; the locked goal states 16 (MAC_COLS = 2) |
| cells of the top (synthesized) | at most 45,000 (1.5 x 30,000) | 53,780 | ebfc1a2, run 26 | open: the diagonal unit |
| cells, 4 x partition + top | about 87,000 placed | about 173,000 (about 26,700 per partition, 66,582 top) | runs 6 and 9 | open |
| bench on RTL | every run passes | 15 of 15 runs (`signoff run`, lock, design and bench only) | ebfc1a2 | met |
| coverage | 90% of lines and branches | mac_quad 100% and 97.5% (002eab1, run 14); chol 99.2% and 97.7% | ebfc1a2, `signoff run` coverage and mutants only | met |
| mutants | 26 of 30 and 14 of 20 | mac_quad 28 of 30 and 19 of 20 (002eab1, run 14); chol 27 of 30 and 19 of 20 | ebfc1a2, `signoff run` coverage and mutants only | met |
| scan chains | shift through every chain | mac_quad 2 of 2 pass on the final netlist of run 35 (own script, 1,387 and 1,388 flops) | 947dd6d, run 35 | met for the partition |
| control outputs after reset | no unknown | pass (own four-state script) | e83a820 | met |
| flat timing, partition port budgets | non-negative in all four placements | worst +0.186 ns on placed databases with ideal clocks | c87faaf | estimate; routed views not yet made |
| static IR drop | 3% per rail, 1.5% per level | mac_quad 0.0076% (0.136 mV) from its met4 pins as ideal supplies (sign-off ir) | 947dd6d, run 35 | met for the partition alone; the top not run |
| DRC, LVS, antennas | clean | mac_quad: the sign-off's drc, lvs, routing and antenna checks pass on run 32's routed database (run 35; 236 KLayout rules, density not checked); slew breaks the limit at 161 pins and capacitance at 28 (electrical) | 947dd6d, run 35 | met for the partition's routed database; the top not routed |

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
