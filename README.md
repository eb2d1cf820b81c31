# Chipiona-CHOL

Chipiona-CHOL is a blocked Cholesky factorization unit for a navigation and sensor-fusion
processor, in sky130hd at 83.3 MHz. It takes a symmetric positive definite covariance matrix of up
to 64 states as 8x8 tiles of 16-bit mantissas with a shared 8-bit exponent per tile, and returns
the lower factor. The top level `chol` holds four 512x32 and two 256x32 SRAMs, the diagonal unit,
the sequencer, the operand and write-back paths, the streams and the register ring. The 8x4
multiply-accumulate grid is a hardened partition, `mac_quad`, placed four times.

![chol placed](doc/images/chol_placed.png)

The top placed on the 2925.6 x 2339.2 um outline (run 22, a trial on earlier partition views).

**Status: not signed off.** Both levels are placed at full size, and both have their clock trees.
The partition's global route converges with no overflow (runs 16, 17 and 20) and its detailed route
came down to 13 violations in one crowded spot (run 17), but it takes about four hours and no
run has yet finished inside a session, so neither level has a final routed database. The top's
global route now converges on a taller middle channel (run 22), where global-route parasitics show
the next problem: -1.04 ns after repair. One `make signoff` from a clean checkout (run 14) reached
`signoff run` at both levels, where every check that needs a layout failed on the missing files.
Every open item is listed in `signoff/pending` and in the table below.

## Targets and results

Figures name the commit and the run (runs/index.rst) that produced them. Timing is at
ss_100C_1v60 with 5% derates and 0.36 ns setup uncertainty; before routing it rests on estimated
wires, and figures that depend on the SRAMs rest on their typical-only model and are estimates.

| target | requirement | measured | commit, run | state |
|---|---|---|---|---|
| core clock, mac_quad | 12.0 ns at ss with OCV | WNS +1.149 ns at placement, +1.019 ns after the clock tree; -1.521 ns on global-route parasitics, on slew misses that the ECO stage repairs | cda0866, runs 16 and 17 | open until routed |
| core clock, chol | 12.0 ns at ss with OCV | WNS -0.426 ns at placement and -0.119 ns after the clock tree; on global-route parasitics -2.320 ns before repair and -1.038 ns after (earlier partition views) | 98d49ae with the outline of 4490390, run 22 | open: 1.04 ns |
| hold | met at ff | +0.092 ns (mac_quad) and +0.050 ns (chol) at ff after the clock tree | runs 16 and 22 | met before routing |
| insertion delay | at most 6.0 ns from the corner pin | top's registers 4.61 to 5.55 ns at ss (run 22); partition registers 5.02 to 5.15 ns (run 19) | runs 19 and 22 | met before routing, estimate |
| clock skew | within 0.7 ns across the core domain | 0.434 ns late against late across all sinks with the partitions on the run 18 placement (run 19); 0.943 ns early against late across the top's registers on the run 22 placement | 98d49ae, runs 19 and 22 | open, estimate |
| global route | no overflow | mac_quad: 0 (67% usage); chol: 3,998 after 100 iterations on the 398.6 um middle channel (run 21), 0 after 19 iterations on the 529.7 um channel (run 22), but the incremental route after repair ends congested | cda0866 and 4490390, runs 20 to 22 | met for mac_quad; open for chol |
| partition channels | at most 40 um | 39.56 um | c87faaf | met |
| partition starting utilization | 50% | 49.5% of the core when placement starts (own check) | 002eab1, run 13 | met |
| top utilization (own floorplan check) | the settings' 40 to 65% | 17.2% of the core beside the macros | 4490390, run 22 | open: the range was never derived for the top |
| bank read and pivot paths | 4 and 3 cycles | 4 and 3 register stages in all four partitions (own check) | c87faaf | met |
| MAC columns per partition | 1 to 2, by the cell-count rule | 1 (the rule's choice, plan Cell count) | b982fc5 | decided |
| factor cycles, 64 states | at most 5,000 after the last load beat at MAC_COLS = 1 | 3,521 (`FIGURE factor_cycles`) | a293a8f, bench workload | met; the locked goal states 3,000 (MAC_COLS = 2) |
| trailing update interval | 32 cycles at MAC_COLS = 1 | 32 (`FIGURE update_cycles`) | a293a8f, bench workload | met; the locked goal states 16 (MAC_COLS = 2) |
| cells of the top (synthesized) | at most 45,000 (1.5 x 30,000) | 53,578 | a293a8f, run 9 | open: the diagonal unit |
| cells, 4 x partition + top | about 87,000 placed | about 173,000 (about 26,700 per partition, 66,582 top) | runs 6 and 9 | open |
| bench on RTL | every run passes | 11 of 11 runs | 64b66bf | met |
| coverage | 90% of lines and branches | mac_quad 100% and 97.5%, chol 99.2% and 97.7% | 002eab1, run 14 | met |
| mutants | 26 of 30 and 14 of 20 | mac_quad 28 of 30 and 19 of 20; chol 27 of 30 and 19 of 20 | 002eab1, run 14 | met |
| scan chains | shift through every chain | mac_quad 2 of 2 pass (own script, placed) | c40220d | met for the placed partition |
| control outputs after reset | no unknown | pass (own four-state script) | e83a820 | met |
| flat timing, partition port budgets | non-negative in all four placements | worst +0.186 ns on placed databases with ideal clocks | c87faaf | estimate; routed views not yet made |
| static IR drop | 3% per rail, 1.5% per level | not run | | open |
| DRC, LVS, antennas | clean | mac_quad: 13 detail-route violations after 50 iterations of run 17, all in one crowded spot near the north edge, and 42 after about 30 iterations of run 20; neither run finished in its session; sign-off decks not run | cda0866, runs 17 and 20 | open |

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
