# Chipiona-CHOL

Chipiona-CHOL is a blocked Cholesky factorization unit for a navigation and sensor-fusion
processor, in sky130hd at 83.3 MHz. It takes a symmetric positive definite covariance matrix of up
to 64 states as 8x8 tiles of 16-bit mantissas with a shared 8-bit exponent per tile, and returns
the lower factor. The top level `chol` holds four 512x32 and two 256x32 SRAMs, the diagonal unit,
the sequencer, the operand and write-back paths, the streams and the register ring. The 8x4
multiply-accumulate grid is a hardened partition, `mac_quad`, placed four times.

![chol routed](doc/images/chol_routed.png)

The top routed on the 3298.2 x 2638.4 um die at a placement density of 0.5: the main build's
route at c306bc5 after 16 iterations (run 85), before its antenna round, taken through the finish
stage in a scratch checkout (run 80). The logic fills the middle channel between the SRAM rows and
leaves the west and east corridors nearly empty.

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
figures (run 92, SIGNOFF PASS at 28a3979).

The top is not signed off. Its current build (1e53deb, run 100) places the middle channel's logic
at a density of 0.40 with the first 80 um of each SRAM gap's mouth kept free, routes globally with
no gcell over in 9.03 million um of wire, and ends its setup-repair stage at -0.373 ns (TNS -9.2
ns) at ss on global-route parasitics, with hold at +0.052 ns at ff. Its detailed route, which the
flow stops at 16 iterations, had 1,040 violations left after its 14th iteration, from 166,706 after
its first, and was in its last two iterations, about 25 minutes each on one worker, when this was
written. Its antenna round, its two ECO rounds and its finish stage have not run, so the current
top has no final database and has not been through sign-off. Run 100 was built in a scratch
checkout at 7 threads and routed at 14; the top's antenna round takes about 2 h 15 min at 12
threads. A rebuild of the top from synthesis to its finish stage takes about eight hours, after the
partition's three and a half.

The top's last sign-off (run 80, scratch, every check but drc and mutants) is of an older route
(c306bc5), stopped after 16 iterations and taken to the finish stage before any antenna round or
ECO. The bench passed on its final netlist, and so did equiv, gatesim, structure, crossings,
constrained, power (274.7 mW at tt on the workload, 155.6 mW of it in the SRAMs' typical-only
model, an estimate), ir (0.686% on VPWR), the clock, electrical, placement, grid and macro checks.
Its misses were setup (-2.698 ns at ss at 1,199 of 21,551 endpoints, in the diagonal unit), 2 hold
endpoints by 4 ps at ff, the reset paths in shift mode (-0.828 ns setup, -0.635 ns recovery), 1,711
nets over the antenna rule, 295 route violations (39 shorts in LVS), the cell count, and the rtl
check, which could not pair the registers of five state machines that synthesis had re-encoded
one-hot. Since that route the top has changed in synthesis (7037749: the RTL's state encoding
kept), in the register ring node (29c6471 and 28a3979: the read-only registers follow the core
after either reset), in its sign-off configuration (6814582: only scan_en held for the inserted
scan; the cycle goals of MAC_COLS = 1 in the limits), in the diagonal unit (0764bcb: the factor job
is a register, which took placement from -1.223 to -0.281 ns), in its global-route script (3e530c2:
no second whole route unless an incremental route leaves a gcell over) and in its placement
(1e53deb). Records 036 to 038 hold these runs.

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
| core clock, chol | 12.0 ns at ss with OCV | at 1e53deb: -0.373 ns (TNS -9.2 ns) after the setup-repair stage and -1.867 ns (TNS -579.1 ns) at the end of the global-route stage, on global-route parasitics (run 100, scratch, not yet signed off); at 0764bcb with placement at 0.5: -0.416 ns (TNS -0.843 ns) after the clock-tree stage (run 97); the last sign-off of a routed top: -2.698 ns at 1,199 of 21,551 endpoints (TNS -782 ns), on c306bc5's 16-iteration route before its antenna round and ECO (run 80, scratch), and the same in the flat timing of that route | 1e53deb, run 100; 0764bcb, run 97; c306bc5, run 80 | open |
| hold | met at ff | mac_quad +0.072 ns at ff in the passing sign-offs (runs 56 and 92); chol +0.052 ns at ff after the setup-repair stage on global-route parasitics (1e53deb, run 100), and -0.004 ns at ff at 2 endpoints (load_tdata[20] to u_stream.write_data[84]) in the sign-off of c306bc5's route before any ECO (run 80, scratch) | runs 56, 92, 100 and 80 | met for the partition; open for the top, whose ECO rounds repair hold |
| insertion delay | at most 6.0 ns from the corner pin | latest top sink 5.887 ns at ss (a diagonal-unit register) and 2.253 ns at ff in the flat timing of run 85's route (run 80, scratch, own check); 5.508 ns after the setup-repair stage on global-route parasitics (run 69); partition port registers at a mean of 1.958 ns inside the partition (run 42) | c306bc5, run 80 | met on a routed top before its antenna round and ECO |
| clock skew | within 0.7 ns across the core domain | 0.564 ns at ss and 0.258 ns at ff across both levels, late arrivals, in the flat timing of run 85's route (run 80, scratch, own check); the flow's report read 0.905 ns after the setup-repair stage (run 69), setting early-derated arrivals against late-derated ones; 0.232 ns inside the partition by the sign-off's figure (run 42) | c306bc5, run 80 | met on a routed top before its antenna round and ECO |
| clock-pin slew | at most 150 ps at tt (sign-off's clocks check); the requirements ask for the tree to meet it at the slow corner | mac_quad passes (run 56); chol: the sign-off's clocks check passes on run 85's route (run 80, scratch) and on run 70's (run 71); 8 pins over 150 ps at tt on placement parasitics (run 58) | runs 56 and 80 | met in the sign-off's check at both levels |
| global route | no overflow | mac_quad: 0 overflow (run 37), 0 route violations after both ECO rounds (run 54); chol: 0 overflow at 1e53deb (run 100), after 8 and 148 overflows with 0764bcb's placement at 0.5 (runs 97 and 98); 1,040 detailed-route violations after 14 of the 16 iterations of run 100's route, which was still routing at this commit; 295 by the sign-off's count after c306bc5's 16 iterations (run 80) | 1cfffa6, runs 54 and 80; 1e53deb, run 100 | met for the partition; open for the top |
| partition channels | at most 40 um | 39.56 um | c87faaf | met |
| partition starting utilization | 50% (the plan's range 45 to 55%) | 50.2% of the core beside the macros when placement starts, in the floorplan check's database mode on the partition's placed, clock-tree and global-route databases (run 89) | 72b34fb, run 89 | met |
| floorplan and scan targets (own check) | pin sides, macro orientations, layers, chains; utilization for the partition only | both levels' flow settings pass their targets (flow/targets); the partition's final database of run 89 passes (187 pins on their side, 2 of 2 chains through 2,775 scan flops; checked in run 93); the top's placed databases of run 89 and run 97 pass (181 pins on their sides, 12 of 12 chains through 9,378 scan flops in run 97); the top has no final database yet and no utilization target, since the requirements give a starting utilization for the partition only | 28a3979, run 93; 0764bcb, run 97 | met for the partition; the top's final database not yet checked |
| bank read and pivot paths | 4 and 3 cycles | 4 and 3 register stages in all four partitions (own check) | c87faaf | met |
| MAC columns per partition | 1 to 2, by the cell-count rule | 1 (the rule's choice, plan Cell count) | b982fc5 | decided |
| factor cycles, 64 states | at most 5,000 after the last load beat at MAC_COLS = 1 | 3,521 (`FIGURE factor_cycles`) | 28a3979, run 91 | met |
| trailing update interval | 32 cycles at MAC_COLS = 1 | 32 (`FIGURE update_cycles`) | 28a3979, run 91 | met |
| cells of the top (synthesized) | at most 45,000 (1.5 x 30,000) | 54,389 with the registered factor job (run 97); 54,213 with the RTL's state encoding kept (28a3979, run 89); 54,293 with the unload register slice (47407b5, run 64), 53,780 before it (ebfc1a2, run 26) | 0764bcb, run 97 | open: the diagonal unit |
| cells, 4 x partition + top | about 87,000 placed | about 180,200: 26,880 per partition without taps and filler (run 50) and 72,700 in the top's routed scratch database of run 80 | a753965 and c306bc5, runs 50 and 80 | open |
| bench on RTL | every run passes | 15 of 15 runs (`signoff run`, lock, design and bench only), with the waiting unload sink | 3a84cfe, run 66 | met |
| coverage | 90% of lines and branches | mac_quad 100% and 97.5% (002eab1, run 14); chol 99.2% and 97.7% | 3a84cfe, run 66, `signoff run` coverage and mutants only | met |
| mutants | 26 of 30 and 14 of 20 | mac_quad 28 of 30 and 19 of 20 (002eab1, run 14); chol 27 of 30 and 19 of 20, and the one surviving hand mutant of the unload slice now caught | 3a84cfe, run 66, `signoff run` coverage and mutants only | met |
| scan chains | shift through every chain | chol 12 of 12 pass on the final netlist of run 85's route (own script, 3,149 flops, run 80, scratch); mac_quad 2 of 2 pass on the final netlist after the second ECO round (1,387 and 1,388 flops, run 54) | 1cfffa6 and c306bc5, runs 54 and 80 | met at both levels; the top not yet after its antenna round and ECO |
| control outputs after reset | no unknown | pass (own four-state script) | e83a820 | met |
| flat timing, partition port budgets | non-negative in all four placements | on run 85's route and the partition's final views (run 80, scratch): 13 of 736 partition ports outside their budgets at ss, worst u_quad_sw/scan_out[1] (hold outside the partition) -0.349 ns, 12 not timed; setup -2.698 ns (func) and -0.874 ns (shift) at ss; hold +0.316 ns at ss and +0.040 ns at ff | c306bc5, run 80 | open |
| static IR drop | 3% per rail, 1.5% per level | mac_quad passes in the sign-off's ir (runs 51 and 56); chol 0.686% on VPWR and 0.671% on VGND in the sign-off's ir on run 85's route, with the workload's power (run 80, scratch; SRAM power from the typical-only model, an estimate) | runs 56 and 80 | met at both levels; the top's figure is an estimate |
| DRC, LVS, antennas | clean | mac_quad: the sign-off's drc, lvs, routing, antenna and electrical checks pass after the second ECO round (run 56); chol, run 85's route before its antenna round (run 80, scratch, drc not run): 39 shorts in lvs with no opens, 295 routing violations and 1,711 nets over the antenna rule; electrical passes; run 85's antenna round (7,451 diodes with the setup step's netlist) did not finish, and its databases did not outlast that build machine | 1cfffa6, c306bc5 and fe295ef, runs 56, 80 and 85 | met for the partition; open for the top |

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
