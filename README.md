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

The partition routed, as the main build's detailed route left it before the ECO stage (run 39,
finished in a scratch checkout and signed off as run 42).

**Status: not signed off.** Both levels are placed at full size and have their clock trees. The
partition is detail-routed in the main build with no route, antenna or open-net violation (run 39).
Its sign-off on that routed database, taken through the finish stage in a scratch checkout (run 42),
passes every check but slack, electrical and the record check, which only a main-build run can
satisfy. Setup misses by 0.108 ns at one endpoint, and 87 pins break the slew limit at ss on a few
nets whose extracted load is above what the global route predicted. The ECO stage that should mend
them routes the whole partition again when it runs in a new OpenROAD session, so the partition has
no final database of the main build yet.

The top moved to a 3298.2 x 2638.4 um die with an 826.4 um middle channel (bea4eb1). On the old die
its detailed route failed evenly along the channel, and a global route with met1 held back to its
real capacity left 56,261 gcells over (run 41); on the new die the same probe leaves 403, and the
flow's global-route stage ends with no gcell over (run 40). Its detailed route still does not
converge there (96,184 violations at the first iteration and 75,686 at the second, in a scratch
probe), and the larger die adds 0.8 ns to the top's clock tree, whose latest register now arrives at
6.269 ns against the 6.0 ns limit. The diagonal unit, about 34,000 of the top's 53,780 cells against
6,000 planned, is the main source of the channel's wire and of the top's worst setup paths. One
`make signoff` from a clean checkout (run 14) reached `signoff run` at both levels, where every
check that needs a layout failed on the missing files. Every open item is listed in
`signoff/pending` and in the table below.

## Targets and results

Figures name the commit and the run (runs/index.rst) that produced them. Timing is at
ss_100C_1v60 with 5% derates and 0.36 ns setup uncertainty; before routing it rests on estimated
wires, and figures that depend on the SRAMs rest on their typical-only model and are estimates.

| target | requirement | measured | commit, run | state |
|---|---|---|---|---|
| core clock, mac_quad | 12.0 ns at ss with OCV | -0.108 ns at one endpoint in the sign-off of run 39's routed database before its ECO (run 42); -2.396 ns at 161 endpoints on run 32's route (run 35), before the repair on the last whole route | 54e9655 and bea4eb1, runs 39 and 42 | open |
| core clock, chol | 12.0 ns at ss with OCV | on global-route parasitics -2.440 ns after the stage's last repair, without setup repair, on the 3298.2 x 2638.4 um die (run 40); -2.463 ns and TNS -845.9 ns at 1,288 endpoints in 115 register groups on the old die (runs 31 and 33), led by the diagonal unit | scratch, runs 31, 33 and 40 | open |
| hold | met at ff | mac_quad +0.072 ns at ff in the sign-off of run 39's routed database (run 42); chol +0.017 ns on global-route parasitics after hold repair on the new die (run 40) | runs 40 and 42 | met for the partition, open for the top |
| insertion delay | at most 6.0 ns from the corner pin | top's registers and SRAMs 5.197 to 6.269 ns at ss on the new die (run 40), 4.463 to 5.418 ns on the old one (run 26); partition port registers at a mean of 1.958 ns inside the partition (run 42) | scratch, runs 26, 40 and 42 | open for the top, estimate |
| clock skew | within 0.7 ns across the core domain | 1.073 ns across the top's registers and SRAMs at ss on the new die (run 40), 0.955 ns on the old one (run 26); 0.232 ns inside the partition by the sign-off's figure (run 42) | scratch, runs 26, 40 and 42 | open, estimate |
| global route | no overflow | mac_quad: 0 (run 37); chol: 0 with the top's adjustments on the new die (25.12% in use, run 40), and 403 gcells over with met1 held back at 0.55, where the old die left 56,261 (runs 40 and 41) | 54e9655 and bea4eb1, runs 37, 40 and 41 | met for the partition; the top's detailed route does not yet converge |
| partition channels | at most 40 um | 39.56 um | c87faaf | met |
| partition starting utilization | 50% | 50.2% of the core when placement starts, 55.9% in the database of run 42 (own check) | bea4eb1, run 42 | met |
| top utilization (own floorplan check) | the settings' 40 to 65% | 12.5% of the core beside the macros on the new die | bea4eb1, run 40 | open: the range was never derived for the top |
| bank read and pivot paths | 4 and 3 cycles | 4 and 3 register stages in all four partitions (own check) | c87faaf | met |
| MAC columns per partition | 1 to 2, by the cell-count rule | 1 (the rule's choice, plan Cell count) | b982fc5 | decided |
| factor cycles, 64 states | at most 5,000 after the last load beat at MAC_COLS = 1 | 3,521 (`FIGURE factor_cycles`) | a293a8f, bench workload | met; the locked goal states 3,000 (MAC_COLS = 2) |
| trailing update interval | 32 cycles at MAC_COLS = 1 | 32 (`FIGURE update_cycles`) | a293a8f, bench workload | met; the locked goal states 16 (MAC_COLS = 2) |
| cells of the top (synthesized) | at most 45,000 (1.5 x 30,000) | 53,780 | ebfc1a2, run 26 | open: the diagonal unit |
| cells, 4 x partition + top | about 87,000 placed | about 173,000 (about 26,700 per partition, 66,582 top) | runs 6 and 9 | open |
| bench on RTL | every run passes | 15 of 15 runs (`signoff run`, lock, design and bench only) | ebfc1a2 | met |
| coverage | 90% of lines and branches | mac_quad 100% and 97.5% (002eab1, run 14); chol 99.2% and 97.7% | ebfc1a2, `signoff run` coverage and mutants only | met |
| mutants | 26 of 30 and 14 of 20 | mac_quad 28 of 30 and 19 of 20 (002eab1, run 14); chol 27 of 30 and 19 of 20 | ebfc1a2, `signoff run` coverage and mutants only | met |
| scan chains | shift through every chain | mac_quad 2 of 2 pass on the netlist of run 39's routed database after the finish stage (own script, 1,387 and 1,388 flops) | bea4eb1, run 42 | met for the partition |
| control outputs after reset | no unknown | pass (own four-state script) | e83a820 | met |
| flat timing, partition port budgets | non-negative in all four placements | worst +0.186 ns on placed databases with ideal clocks | c87faaf | estimate; routed views not yet made |
| static IR drop | 3% per rail, 1.5% per level | mac_quad 0.0076% (0.137 mV) from its met4 pins as ideal supplies (sign-off ir) | bea4eb1, run 42 | met for the partition alone; the top not run |
| DRC, LVS, antennas | clean | mac_quad: the sign-off's drc, lvs, routing and antenna checks pass on run 39's routed database (run 42; density not checked); slew breaks the limit at 87 pins and capacitance at 14 (electrical) | bea4eb1, run 42 | met for the partition's routed database; the top not routed |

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
