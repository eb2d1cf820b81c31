# Chipiona-CHOL

Chipiona-CHOL is a blocked Cholesky factorization unit for a navigation and sensor-fusion
processor, in sky130hd at 83.3 MHz. It takes a symmetric positive definite covariance matrix of up
to 64 states as 8x8 tiles of 16-bit mantissas with a shared 8-bit exponent per tile, and returns
the lower factor. The top level `chol` holds four 512x32 and two 256x32 SRAMs, the diagonal unit,
the sequencer, the operand and write-back paths, the streams and the register ring. The 8x4
multiply-accumulate grid is a hardened partition, `mac_quad`, placed four times.

![chol placed](doc/images/chol_placed.png)

**Status: not signed off.** The design is at the trial-netlist stage. Specification, reference
model, RTL, testbench, constraints and flow are in place and both levels are placed at full size.
Clock trees, routing and sign-off come next. Every open item is listed in `signoff/pending` and in
the table below.

## Targets and results

Figures name the commit and the run (runs/index.rst) that produced them. Timing is at placement,
before the clock tree, at ss_100C_1v60 with 5% derates and 0.36 ns uncertainty; figures that depend
on the SRAMs rest on their typical-only model and are estimates.

| target | requirement | measured | commit, run | state |
|---|---|---|---|---|
| core clock, mac_quad | 12.0 ns at ss with OCV | WNS +0.131 ns at placement | c40220d, run 6 | met at placement |
| core clock, chol | 12.0 ns at ss with OCV | WNS -7.328 ns at placement, all in the diagonal unit | 726eba4, run 7 | open |
| MAC columns per partition | 1 to 2, by the cell-count rule | 1 (the rule's choice, plan Cell count) | b982fc5 | decided |
| factor cycles, 64 states | at most 5,000 after the last load beat at MAC_COLS = 1 | 3,521 (`FIGURE factor_cycles`) | 33db6ba, bench workload | met; the locked goal states 3,000 (MAC_COLS = 2) |
| trailing update interval | 32 cycles at MAC_COLS = 1 | 32 (`FIGURE update_cycles`) | 33db6ba, bench workload | met; the locked goal states 16 (MAC_COLS = 2) |
| cells, 4 x partition + top | about 87,000 placed | 192,399 placed (26,696 per partition, 85,615 top) | runs 6 and 7 | open: the diagonal unit |
| bench on RTL | every run passes | 11 of 11 runs | 16cf176 | met |
| mutants | 26 of 30 and 14 of 20 | mac_quad passes; chol in `signoff/pending` | 16cf176 | see pending |
| scan chains | shift through every chain | mac_quad 2 of 2 pass (own script) | c40220d | met for mac_quad |
| control outputs after reset | no unknown | pass (own four-state script) | 16cf176 | met |
| hold at ff, clock insertion 6.0 ns, skew 0.7 ns | | not run: no clock tree yet | | open |
| static IR drop | 3% per rail, 1.5% per level | not run | | open |
| DRC, LVS, antennas | clean | not run: not routed | | open |

Two locked goals of the top level state the figures of MAC_COLS = 2; at MAC_COLS = 1 the
requirements accept 32 and 5,000 cycles, so these stand as pending items with that reason.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `chol_pkg.sv` holds `MAC_COLS` and the control fields |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact reference model, cycle-level schedule model, test case generator |
| `tests/` | model tests, generated bench cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy
and pytest, the sky130A PDK with the sky130 SRAM macros at `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS counts as signed
off.

## Use

    make test                      # model tests and checks of generated files
    make place LEVEL=mac_quad      # synthesis to placement of the partition
    make place LEVEL=chol          # and of the top
    make xcheck                    # four-state simulation of the RTL after reset
    make scan-sim LEVEL=mac_quad   # scan shift through every chain of the placed partition
    signoff run signoff/chol.toml --only lock,design,bench

`build/` holds every generated file and is not committed.
