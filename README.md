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
| core clock, mac_quad | 12.0 ns at ss with OCV | WNS +0.484 ns at placement | b87065b, run 1 | met at placement |
| core clock, chol | 12.0 ns at ss with OCV | WNS -1.820 ns at placement, all in the diagonal unit | b87065b, run 3 | open |
| factor cycles, 64 states | at most 3,000 after the last load beat | 2,446 (`FIGURE factor_cycles`) | 86e18dc, bench workload | met |
| trailing update interval | 16 cycles | 16 (`FIGURE update_cycles`) | 86e18dc, bench workload | met |
| cells, 4 x partition + top | about 87,000 placed | 259,741 placed (34,411 per partition) | b87065b, runs 1 and 3 | open: diagonal unit and MAC_COLS |
| bench on RTL | every run passes | 11 of 11 runs | 86e18dc | met |
| mutants | 26 of 30 and 14 of 20 | mac_quad passes; chol 25 of 30 and 19 of 20 | 86e18dc | open, listed |
| hold at ff, clock insertion 6.0 ns, skew 0.7 ns | | not run: no clock tree yet | | open |
| static IR drop | 3% per rail, 1.5% per level | not run | | open |
| DRC, LVS, antennas | clean | not run: not routed | | open |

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

    make test                      # model tests and checks of the project's own scripts
    make place LEVEL=mac_quad      # synthesis to placement of the partition
    make place LEVEL=chol          # and of the top
    signoff run signoff/chol.toml --only lock,design,bench

`build/` holds every generated file and is not committed.
