# Chipiona-CHOL

Chipiona-CHOL is a blocked Cholesky factorization unit for a navigation and sensor-fusion
processor, in sky130hd at 83.3 MHz. It takes a symmetric positive definite covariance matrix of up
to 64 states as 8x8 tiles of 16-bit mantissas with a shared 8-bit exponent per tile, and returns
the lower factor. The top level `chol` holds four 512x32 and two 256x32 SRAMs, the diagonal unit,
the sequencer, the operand and write-back paths, the streams and the register ring. The 8x4
multiply-accumulate grid is a hardened partition, `mac_quad`, placed four times.

![chol routed](doc/images/chol_routed.png)

The top routed on the 3298.2 x 2638.4 um die at a placement density of 0.40, with the mouths of
the SRAM gaps kept free: the current top (1e53deb's settings) after its 17-pass detailed route
(run 101), taken through the finish stage before any antenna round or ECO in a scratch checkout of
8486f99 (run 102). The diagonal unit's logic fills the middle channel between the SRAM rows.

![chol placed](doc/images/chol_placed.png)

The top placed on the 2925.6 x 2339.2 um outline (run 22, a trial on earlier partition views).

![mac_quad placed](doc/images/mac_quad_placed.png)

The partition placed with its four row regions reaching down to a 20 um band along the pins
(run 27, commit a328b32).

![mac_quad routed](doc/images/mac_quad_routed.png)

The partition routed, after its second ECO round (run 54, scratch checkout of commit 1cfffa6,
signed off as run 56).

**Status: the partition is signed off, the top is not.** The partition's sign-off passes: SIGNOFF
PASS with the lock compared (run 56, on run 54's database in a scratch checkout of 1cfffa6), setup
met by 0.166 ns at ss and hold by 0.072 ns at ff, and again at the RTL of the top's unload register
slice in the main build (run 76). The main build of this machine, which held
no earlier build, rebuilt the partition from its sources and signed it off again with the same
figures (run 92, SIGNOFF PASS at 28a3979). Signed off again on the same database at 8486f99
(run 104), it failed only gatesim: the partition's gate simulation runs the top's bench with the
top's RTL, and from one of its three random starts the simulation-only check of the diagonal
unit's factor job fired at the first clock edge, before any reset had reached the registers. The
check now starts after the first edge that sees the reset (synthesis unchanged: the same netlist
to the byte), and the partition's sign-off at that RTL passes: SIGNOFF PASS, setup +0.166 ns at
ss and hold +0.072 ns at ff (run 105, main build, 1e5b5fa).

The top is not signed off. Its current build (1e53deb's settings, run 100) places the middle
channel's logic at a density of 0.40 with the first 80 um of each SRAM gap's mouth kept free,
routes globally with no gcell over, and ends its setup-repair stage at -0.373 ns (TNS -9.2 ns) at
ss on global-route parasitics. Its detailed route (run 101, 4 h 31 min at 14 threads) left 595
violations after 17 passes, nearly all met1 and met2 shorts and spacing in the middle channel, and
1,716 nets over the antenna rule. That route, taken through the finish stage with no antenna round
and no ECO in a scratch checkout of 8486f99, was signed off as run 102 (every check but drc and
mutants): SIGNOFF FAIL. Setup misses by 1.654 ns at ss in func mode at 624 of 21,715 endpoints
(TNS -300.8 ns, worst from the factor sequencer's state to an issue operand register of the
diagonal unit), and the reset paths of shift mode by 0.778 ns (setup, 2 endpoints) and 0.706 ns
(recovery, 233 endpoints). Hold passes at ff (+0.035 ns). The routing check counts 557
violations, lvs 54 shorts, the antenna check 1,716 nets, the cell count 51,564 against 45,000, and
the rtl check cannot match 1,398 of 9,341 registers' next states. The levels check fails because
the partition's sign-off report (run 92, 28a3979) is older than the diagonal unit's RTL (0764bcb),
which the partition's configuration also reads; the partition itself is unchanged. The bench,
equiv, gatesim, structure, crossings, constrained, clocks, electrical, power (268.4 mW at tt on the
workload, most of it in the SRAMs' typical-only model, an estimate), ir (0.69% on VPWR and 0.66% on
VGND, an estimate), placement, grid, macros and goals checks pass. The final database passes the
floorplan check (181 pins on their sides, 12 of 12 chains through 9,378 scan flops). The antenna
round of this route started in the main build (run 103) and had not ended at this commit, so the
ECO rounds have not run on it either. Records 038 and 039 hold these runs; a rebuild of the top
from synthesis to its finish stage takes about nine hours, after the partition's three and a half.

The top's setup is repaired twice: in a stage after global route, on the global route's estimate,
and in a step at the start of the antenna stage, on the routed wires' extraction. The resizer
cannot change a routed database in OpenROAD (its first move stops the session, run 83), so that
step destroys every wire, repairs on the extracted parasitics, and copies the repaired netlist back
into the routed database, where the antenna round routes the changed nets with its diode nets. The
diagonal unit, about 34,000 of the top's 54,389 cells against 6,000 planned, holds most of the
channel's logic and wire. `make signoff` from a clean checkout has not yet reached the top. Every
open item is listed in `signoff/pending` and in the table below.

## Targets and results

Figures name the commit and the run (runs/index.rst) that produced them. Timing is at
ss_100C_1v60 with 5% derates and 0.36 ns setup uncertainty; before routing it rests on estimated
wires, and figures that depend on the SRAMs rest on their typical-only model and are estimates.

| target | requirement | measured | commit, run | state |
|---|---|---|---|---|
| core clock, mac_quad | 12.0 ns at ss with OCV | +0.166 ns at ss in the passing sign-offs after the second ECO round (run 56, and the rebuild of run 89 in run 92); +0.167 ns after one round (run 51); -0.108 ns before the ECO (run 42) | 1cfffa6 and 28a3979, runs 56 and 92 | met |
| core clock, chol | 12.0 ns at ss with OCV | sign-off of the routed top before its antenna round and ECO: -1.654 ns in func mode at 624 of 21,715 endpoints (TNS -300.8 ns), worst u_diag.factor_phase[0] to u_diag.factor_issue_b[11] (run 102, scratch, on run 101's route); -0.373 ns (TNS -9.2 ns) after the setup-repair stage on global-route parasitics (run 100); the shift mode's reset paths miss by 0.778 ns (setup) and 0.706 ns (recovery, 233 endpoints) | 1e53deb's settings, runs 100 to 102 | open |
| hold | met at ff | mac_quad +0.072 ns at ff in the passing sign-offs (runs 56 and 92); chol +0.035 ns at ff in both modes in the sign-off of the routed top before its antenna round and ECO (run 102, scratch; the flow's own report on the same database reads -0.013 ns) | runs 56, 92 and 102 | met in sign-off at both levels; the top's ECO rounds have not run |
| insertion delay | at most 6.0 ns from the corner pin | latest top sink 5.783 ns at ss (u_operands.op_a_ne[62]) and 2.180 ns at ff in the flat timing of run 101's route (run 102, scratch, own check); partition port registers at a mean of 1.958 ns inside the partition (run 42) | run 102 | met on a routed top before its antenna round and ECO |
| clock skew | within 0.7 ns across the core domain | 0.605 ns at ss and 0.211 ns at ff across both levels, late arrivals, in the flat timing of run 101's route (run 102, scratch, own check); 0.232 ns inside the partition by the sign-off's figure (run 42) | run 102 | met on a routed top before its antenna round and ECO |
| clock-pin slew | at most 150 ps at tt (sign-off's clocks check); the requirements ask for the tree to meet it at the slow corner | mac_quad passes (run 56); chol: the sign-off's clocks check passes on run 85's route (run 80, scratch) and on run 70's (run 71); 8 pins over 150 ps at tt on placement parasitics (run 58) | runs 56 and 80 | met in the sign-off's check at both levels |
| global route | no overflow | mac_quad: 0 overflow (run 37), 0 route violations after both ECO rounds (run 54); chol: 0 overflow (run 100); its 17-pass detailed route left 595 violations (run 101), 557 by the sign-off's routing check (run 102) | 1cfffa6, run 54; 1e53deb's settings, runs 100 to 102 | met for the partition; open for the top's detailed route |
| partition channels | at most 40 um | 39.56 um | c87faaf | met |
| partition starting utilization | 50% (the plan's range 45 to 55%) | 50.2% of the core beside the macros when placement starts, in the floorplan check's database mode on the partition's placed, clock-tree and global-route databases (run 89) | 72b34fb, run 89 | met |
| floorplan and scan targets (own check) | pin sides, macro orientations, layers, chains; utilization for the partition only | both levels' flow settings pass their targets (flow/targets); the partition's final database of run 89 passes (187 pins on their side, 2 of 2 chains through 2,775 scan flops; checked in run 93); the top's final database of run 102 passes (181 pins on their sides, 12 of 12 chains through 9,378 scan flops, every macro, halo and soft blockage); the top has no utilization target, since the requirements give a starting utilization for the partition only | 28a3979, run 93; run 102 | met at both levels |
| bank read and pivot paths | 4 and 3 cycles | 4 and 3 register stages in all four partitions (own check) | c87faaf | met |
| MAC columns per partition | 1 to 2, by the cell-count rule | 1 (the rule's choice, plan Cell count) | b982fc5 | decided |
| factor cycles, 64 states | at most 5,000 after the last load beat at MAC_COLS = 1 | 3,521 (`FIGURE factor_cycles`) | 28a3979, run 91 | met |
| trailing update interval | 32 cycles at MAC_COLS = 1 | 32 (`FIGURE update_cycles`) | 28a3979, run 91 | met |
| cells of the top (synthesized) | at most 45,000 (1.5 x 30,000) | 54,379 synthesized and 51,564 in the final netlist, buffers and ties aside, by the sign-off's size check (run 102, scratch); 54,213 with the RTL's state encoding kept (28a3979, run 89); 53,780 before the unload register slice (ebfc1a2, run 26) | 0764bcb's RTL, run 102 | open: the diagonal unit |
| cells, 4 x partition + top | about 87,000 placed | about 179,200: 26,880 per partition without taps and filler (run 50) and 71,632 in the top's final database of run 102 | a753965, run 50; run 102 | open |
| bench on RTL | every run passes | 15 of 15 runs (`signoff run`, lock, design and bench only), with the waiting unload sink | 3a84cfe, run 66 | met |
| coverage | 90% of lines and branches | mac_quad 100% and 97.5% (002eab1, run 14); chol 99.2% and 97.7% | 3a84cfe, run 66, `signoff run` coverage and mutants only | met |
| mutants | 26 of 30 and 14 of 20 | mac_quad 28 of 30 and 19 of 20 (002eab1, run 14); chol 27 of 30 and 19 of 20, and the one surviving hand mutant of the unload slice now caught | 3a84cfe, run 66, `signoff run` coverage and mutants only | met |
| scan chains | shift through every chain | chol 12 of 12 pass on the final netlist of run 101's route (own script, run 102, scratch); mac_quad 2 of 2 pass on the final netlist after the second ECO round (1,387 and 1,388 flops, run 54) | 1cfffa6, run 54; run 102 | met at both levels; the top not yet after its antenna round and ECO |
| control outputs after reset | no unknown | pass (own four-state script) | e83a820 | met |
| flat timing, partition port budgets | non-negative in all four placements | on run 101's route and the partition's final views (run 102, scratch): 47 of 736 partition ports outside their budgets at ss and 33 at ff, worst u_quad_sw/scan_out[1] (hold outside the partition) -0.481 ns at ss, 12 not timed; setup -1.655 ns (func, 617 endpoints) and -0.718 ns (shift) at ss; hold +0.282 ns at ss and +0.035 ns at ff | run 102 | open |
| static IR drop | 3% per rail, 1.5% per level | mac_quad passes in the sign-off's ir (runs 51 and 56); chol 0.69% on VPWR and 0.66% on VGND in the sign-off's ir on run 101's route, with the workload's power (run 102, scratch; SRAM power from the typical-only model, an estimate) | runs 56 and 102 | met at both levels; the top's figure is an estimate |
| DRC, LVS, antennas | clean | mac_quad: the sign-off's drc, lvs, routing, antenna and electrical checks pass after the second ECO round (run 56); chol, run 101's route before its antenna round and ECO (run 102, scratch, drc not run): 557 routing violations (293 met1 shorts, 176 met1 spacing), 54 shorts in lvs, 1,716 nets over the antenna rule; electrical passes; the antenna round of that route (run 103) had not ended at this commit | 1cfffa6, run 56; runs 101 to 103 | met for the partition; open for the top |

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
SymbiYosys with ABC, Python 3 with NumPy and pytest, the sky130A PDK with the sky130 SRAM macros at
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only a `signoff run` that
ends in SIGNOFF PASS counts as signed off.

## Use

    make test                      # model tests and checks of generated files (the test command)
    make place LEVEL=mac_quad      # synthesis to placement of the partition
    make finish LEVEL=mac_quad     # clock tree, routing, ECO, final database and GDS
    make views LEVEL=mac_quad      # the partition's LEF and Liberty from its final database
    make finish LEVEL=chol         # the top, on the partition's views
    make signoff                   # both levels to GDS, the sign-off command and our own scripts
    make xcheck                    # four-state simulation of the RTL after reset
    make formal                    # proof of the diagonal unit's factor job against its rules
    make scan-sim LEVEL=mac_quad   # scan shift through every chain of the placed partition
    make flat-timing               # both levels flat in OpenSTA, with partition port budgets
    make check-targets LEVEL=chol  # channels, halos and register stages
    make check-floorplan-settings LEVEL=chol   # the top's flow settings against its floorplan targets
    signoff run signoff/chol.toml --only lock,design,bench

Each of our own checks has a `test-` target that runs it once on a bad input and requires it to
fail there. `build/` holds every generated file and is not committed.
