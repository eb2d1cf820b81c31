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

The partition routed, as its detailed route left it before the ECO stage (runs 27 and 28).

**Status: not signed off.** Both levels are placed at full size and have their clock trees. The
partition is being routed again (run 30) with the fixes of this round: its global-route stage now
repairs slew with a 20% margin and setup with 0.5 ns, which the sign-off's slow-corner extraction
showed to be needed (run 28 read -0.419 ns where the global route had estimated +0.445 ns); its
ECO routes only the nets that changed, where before it was a full route of the partition; and
every stage after the route extracts each corner with the kit's rules, which give
the sign-off's parasitics to the last digit. In run 30 the global route has no overflow, +0.538 ns
of setup and +0.072 ns of hold, and the first detailed route ended with no violations; but its
antenna rounds, routed with guides on the changed nets only, left 674 nets without wires, and the
stage stopped on its own check without writing a database. The rounds are back to routing with
every net's guides (5b8245d), so the partition's routed database is still run 27's, and its only
sign-off reading is still run 28's. The top's
global-route stage now ends (run 31, scratch, on the partition's placed views): no overflow, -2.463
ns at ss without setup repair, hold -0.011 ns at ff. Its detailed route began at 144,121
violations and would not have ended within the session, so it was stopped; the top is not
detail-routed, and its timing misses lie in the diagonal unit. One `make signoff` from a clean
checkout (run 14) reached `signoff run` at both levels, where every check that needs a layout
failed on the missing files. Every open item is listed in `signoff/pending` and in the table
below.

## Targets and results

Figures name the commit and the run (runs/index.rst) that produced them. Timing is at
ss_100C_1v60 with 5% derates and 0.36 ns setup uncertainty; before routing it rests on estimated
wires, and figures that depend on the SRAMs rest on their typical-only model and are estimates.

| target | requirement | measured | commit, run | state |
|---|---|---|---|---|
| core clock, mac_quad | 12.0 ns at ss with OCV | +0.538 ns on global-route parasitics after setup repair with a 0.5 ns margin (run 30); the sign-off read -0.419 ns at ss on run 27's routed database, which had +0.445 ns at global route without margins (run 28) | 1180326, runs 28 and 30 | open |
| core clock, chol | 12.0 ns at ss with OCV | on global-route parasitics -2.463 ns, TNS -845.9 ns, without setup repair (placed partition views); the detailed route was stopped after two iterations | scratch, run 31 | open |
| hold | met at ff | mac_quad +0.072 ns at ff on global-route parasitics (run 30) and +0.075 ns in the sign-off of run 27's routed database (run 28); chol -0.011 ns on global-route parasitics after hold repair (run 31) | 1180326, runs 28, 30 and 31 | open |
| insertion delay | at most 6.0 ns from the corner pin | top's registers 4.61 to 5.55 ns at ss (run 22); partition registers 5.02 to 5.15 ns (run 19) | runs 19 and 22 | met before routing, estimate |
| clock skew | within 0.7 ns across the core domain | 0.434 ns late against late across all sinks with the partitions on the run 18 placement (run 19); 0.943 ns early against late across the top's registers on the run 22 placement | 98d49ae, runs 19 and 22 | open, estimate |
| global route | no overflow | mac_quad: 0 (first route 70.7%, the final route after repair 75.0% of met1 and 81.5% of met2, run 30); chol: 0 (33.46%, run 31), and the stage now ends | 1180326, runs 30 and 31 | met for both levels |
| partition channels | at most 40 um | 39.56 um | c87faaf | met |
| partition starting utilization | 50% | 49.5% of the core when placement starts (own check) | 002eab1, run 13 | met |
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
| scan chains | shift through every chain | mac_quad 2 of 2 pass (own script, placed) | c40220d | met for the placed partition |
| control outputs after reset | no unknown | pass (own four-state script) | e83a820 | met |
| flat timing, partition port budgets | non-negative in all four placements | worst +0.186 ns on placed databases with ideal clocks | c87faaf | estimate; routed views not yet made |
| static IR drop | 3% per rail, 1.5% per level | mac_quad 0.0075% on each rail from its met4 pins as ideal supplies (sign-off ir) | a328b32, run 28 | met for the partition alone; the top not run |
| DRC, LVS, antennas | clean | mac_quad before its ECO: the sign-off's drc passes (density not checked); routing and lvs fail on one met1 short and antenna on one net (ratio 458 against 400), left by the detailed route after 40 iterations and three antenna rounds | a328b32, runs 27 and 28 | open |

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
