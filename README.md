# precoder_node

`precoder_node` is a zero-forcing precoder node for a decentralized massive-MIMO downlink, in ASAP7, closed
at 1.0 GHz at SS (0.63 V, 100 C) as one flat block with eight SRAM macros. Residual vectors of twelve
users arrive on a ring, one per subcarrier. For each of its eight antennas the node forms the inner product
of the residual with the antenna's channel column, scales it by the stored inverse norm into a step, adds
the step to the antenna's transmit sample and subtracts step times column from the residual, which it then
forwards. After a vector's second sweep the samples go to the IFFT. Three user lanes process one vector every
64 cycles (15.6 M vectors/s against 11.5 M needed).

## Release 1.2

Release 1.2 makes the crossings between `clk` and `pclk` hold at any ratio of the two clocks, so `clk` may
run from a reference or a test clock while the PLL locks (release 1.1 needs `clk` at least three times as
fast as `pclk`), and lets a channel load start whatever the readies once the sweeps ahead of it have sent
their outputs (release 1.1 waits for the readies after a `clk` reset and when they fall just after a sweep's
last output beat). It is a functional ECO on release 1.1's routed database. The RTL changes are
`eco/crossings.patch` and `eco/drain.patch`, which `make eco_rtl` applies in turn to a copy in
`build/eco/rtl/`, and the stages of `eco/eco.mk` compare the two syntheses, copy the changed cones into the
database, take out the five registers that the patched RTL no longer has, place spare cells and route the new
nets with every other net held. `signoff/precoder_node_eco.toml` is its sign-off configuration; its
hand-off views are in `handoff/eco/` and its rows in `runs/signoff.csv`. Release 1.1's files are unchanged,
and `make signoff` rebuilds and signs off both releases. Release 1.1 (commit 26c4cee) is the earlier release.

How it was signed off (run 37, `runs/15_release_1_2.rst`): `make handoff` ran from a fresh clone of commit
22e7d6a with an empty build folder and an empty HOME, on 8 threads; the base stages' inputs did not change
after it, and the clone took the later commits before the ECO stages used them. On that build release 1.1's
configuration gave `SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults`
(`record` 19 of 19), `make checks` and `make eco_checks` passed (the crossing and drain benches on the ECO's
netlist among them), and `signoff run signoff/precoder_node_eco.toml --record` gave `SIGNOFF PASS
precoder_node_eco: 30 passed; not applicable: antenna, levels, faults, record` and wrote the ECO's rows of
`runs/signoff.csv`. With those rows committed (commit 1d01990), `signoff run
signoff/precoder_node_eco.toml --release` on the same build gave

    SIGNOFF PASS precoder_node_eco: 31 passed; not applicable: antenna, levels, faults

with `record` 19 of 19. Release 1.2 ships `rtl/` with both patches applied, as `make eco_rtl` makes it, on
the layout that `make eco_final` builds from release 1.1's `final.odb`. Open: the drain's new wires run beside
the `clk` trunk at the LEF's spacing rather than the trunk's double spacing, which adds 9.3 ps of insertion
at SS at every sink (the hand-off views carry it); the setup WNS at FF is 3.8 ps below release 1.1's, more
than the 2 ps that the ECO aimed at, though far above the limit.

| Figure | Release 1.1 (run 29) | Release 1.2 ECO (run 37) | Target of 1.2 | Status |
|---|---|---|---|---|
| Locked testbench on the patched RTL | | sign-off `lock`, `design`, `bench`: 3, 14 and 16 items passed | passes unchanged | met |
| Crossing bench (9 ratios, saturation) | fails 9 of 10 with the recorded line (RTL and final netlist) | patched RTL 10 of 10 (run 36), the ECO's final netlist 10 of 10 (run 37) | fails on 1.1 as recorded, passes on 1.2 | met |
| Drain bench (3 and 4 lanes; 3 on netlists) | fails the 8 drain runs with the recorded lines | patched RTL 10 of 10 (run 36), the ECO's final netlist 5 of 5 (run 37) | fails on 1.1 as recorded, passes on 1.2 | met |
| Mutants of the crossing logic; of the drain condition | | 15 of 16 caught, one equivalent at the ports; 5 of 6 caught by hand, one redundant in operation (run 36) | each caught or explained | met |
| `frozen` | not applicable | 7 of 7: no start cell moved, 118 start cells removed (the drain count's 5 registers among them) and 34 spare flip-flops, all listed | passed | met |
| `equiv`, `rtl` | proved | 6 of 6 and 6 of 6 against the patched RTL | proved | met |
| Cells added, removed, moved by the patch | | 172 (164 of the cones, 8 leaf buffers) and 374 spares; 118; 0 | moved 0 | met |
| `nets_rerouted` | | 449: 206 new, 125 routed again (two clock leaf nets that lost sinks, one released held net), 118 removed | at most 449 (patch, spares, released nets) | met |
| Setup WNS `func` SS, TT, FF | +26.5, +195.7, +283.9 ps | +25.1, +194.1, +280.1 ps | >= 0, within 2 ps of 1.1 | met at SS and TT; FF 3.8 ps lower, on the patched path from `channel_valid` into `channels.accepted` |
| Hold WNS `func` SS, TT, FF | +17.9, +11.3, +3.3 ps | +17.7, +10.9, +4.4 ps | >= 0, within 2 ps | met |
| `shift` setup SS, FF; hold SS, FF | +464.1, +718.1; +17.9, +3.3 ps | +463.6, +717.9; +17.7, +4.4 ps | >= 0 | met |
| Skew within `clk` at SS, FF | 34.1, 32.0 ps | 33.1, 29.1 ps | <= 80 ps, within 2 ps | met |
| Worst clock pin slew, TT | 49.7 ps | 49.7 ps | <= 60 ps | met |
| Port registers from the mean, worst corner | 18.3 ps | 17.7 ps | <= 50 ps, within 2 ps | met |
| Mean `clk` arrival, SS, FF | 381.6, 238.6 ps | 390.9, 246.3 ps (trunk wires unchanged, 5.9 fF of new coupling on its root net) | reported | reported |
| Power at TT on the workload | 95.671 mW | 95.676 mW; the spares 36.1 nW of leakage | reported | reported |
| Routing, DRC, LVS, IR drop | pass | pass (`routing` 6 of 6, `drc` 3 of 3 with 0 markers beyond the stock classes, `lvs` 7 of 7, 2.50%) | pass | met |
| Spares | | 34 clusters, 374 cells, farthest register 22.98 um | about 25 um | met |
| Release run: fresh clone, sign-off, `--release` | | `SIGNOFF PASS precoder_node_eco: 31 passed` with `--release` (run 37) | SIGNOFF PASS | met |

## Release 1.1

Release 1.1 recovers what the closure of release 1.0 spent, with the same RTL (frozen at commit 0555c43's
sources), outline and constraints: 617 hold cells in place of 3,049, a cell area 243.6 um2 smaller, more
setup slack at every corner, more hold slack at SS and FF (0.7 ps less at TT, +11.3 against +12.0 ps), and
2.4 mW less power in the block's cells. The power target of the release (at most 28.2 mW beside the macros)
is missed: 28.9 mW. Release 1.1 is commit 26c4cee, which renews the
hand-off views and `runs/signoff.csv` from run 28 and empties the pending list (see `runs/runs.rst`, row 28).

How it was signed off (run 28, `runs/14_release_1_1.rst`): `make signoff` ran from a fresh clone of commit
497ee62 with an empty build folder, on 8 threads. Before the run reached its ECO stage, the clone took
commits 4123406 and b03b416, which change only `flow/eco.tcl` (every signal wire routed again along the kept
global routes, after a trial of routing only the touched nets had stopped on DRT-1231); no stage had used
that file yet, so the build is what a fresh `make signoff` of b03b416 gives. That run's verdict was

    SIGNOFF FAIL precoder_node (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

since the committed hand-off views and record were still release 1.0.1's. The rows in `signoff/pending`
that were to hold them open lacked the design's name in their keys (`precoder_node:rebuilt`), so sign-off
did not read them; the verdict was therefore FAIL rather than OPEN. `make checks` passed all five checks.
On the same build, `make handoff_views` renewed the LEF and both Liberty models (the pin order was
unchanged), the pending list was emptied, and `signoff run signoff/precoder_node.toml --record` gave

    SIGNOFF PASS precoder_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

with `rebuilt` 4 of 4 (views built equal to the committed ones) and `record` not applicable, since it wrote
`runs/signoff.csv` (17 figures) rather than compare; `signoff run signoff/precoder_node.toml --release` on that
build, at commit 26c4cee, then gave

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

Run 29, a `make signoff` from a fresh clone of aed40eb (the release's files; only README and records differ
from 26c4cee) with an empty build folder, gave `SIGNOFF PASS precoder_node: 30 passed; not applicable:
frozen, antenna, levels, faults` with `rebuilt` 4 of 4 and `record` 19 of 19, and `make checks` passed all
five. `signoff run signoff/precoder_node.toml --release` on run 29's build, with the files of commit 6ef5f75
(only README lines differ from aed40eb), then gave `SIGNOFF PASS precoder_node: 30 passed; not applicable:
frozen, antenna, levels, faults` (840 s, `record` 19 of 19): release 1.1 is signed off from one fresh
`make signoff` of its own files.

| Figure | Release 1.0 (run 20) | Release 1.1 (run 28) | Target of 1.1 | Status |
|---|---|---|---|---|
| Hold cells | 3,049 | 617: 317 at stitching, 118 at global route, 168 in the ECO stage, 11 in the fixes stage, 3 in the hold stage; by class 0 macro input, 162 scan input, 455 functional D (`scripts/hold_cells.tcl`) | at most 1,000, each class attributed | met |
| Power at TT on the workload, cells but the macros | 31.3 mW at sign-off (98.1 mW in all) | 28.9 mW at sign-off (95.7 mW in all); 28.84 mW by group (`scripts/power_groups.tcl`): registers 12.50, clock tree 5.06, other clock 0.97, other logic 10.29 | at most 28.2 mW | missed by 0.7 mW |
| Cell area | 9,239.8 um2 | 8,996.2 um2: 243.6 less; the hold cells take 164.9 um2 less, the tree buffers 84.6 um2 less, other logic 5.3 um2 more | below 1.0 by the area of the cells removed | met |
| Setup WNS `func` SS | +9.9 ps | +26.5 ps, TNS 0 | met, no margin given away | met |
| Hold WNS FF | +2.8 ps | +3.3 ps | met | met |
| Skew within `clk`, SS and FF | 44.1, 42.4 ps | 34.1, 32.0 ps | <= 80 ps | met |
| Worst clock pin slew, TT | 46.1 ps | 49.7 ps | <= 60 ps | met, 3.6 ps closer to the limit |
| Port registers' clock arrival from the mean | 27.5 ps | 14.8 ps at SS, 16.7 at TT, 18.3 at FF | <= 50 ps | met |
| Clock tree buffers, balance cells | 931 BUFx12 and 389 BUFx8, 405 | 389 BUFx4f, 264 BUFx6f and 667 BUFx8, 396 | reported | |

What changed, each with the run that decided it (records `runs/13_recovery.rst` and
`runs/14_release_1_1.rst`): no hold repair before the clock tree, and hold repaired on the built tree with
the kit's LVT HB delay cells and no margin at stitching and global route; scan leaves ordered against later
capture clocks; clock trees of BUFx4f leaves, BUFx6f levels and BUFx8 roots; registers in RVT after the tree
where their setup slack allows (12,131 of 12,146), which draws less clock pin power and delays what they
launch at FF; the ECO stage routes every signal net again along the kept global routes rather than new ones,
which moved the worst hold slack at FF by 1.0 ps in run 28 against 17.8 ps in release 1.0, so the routed
stages repair hold with BUFx2 and a 5 ps margin in place of 10, 10 and 5 (the fixes stage's route of the
nets it touched then moved it by 8.2 ps, to -3.2 ps, which the hold stage mended with 3 cells).

Power stays open. Three measured attempts took it from 31.2 to 28.8 mW by group: smaller tree buffers (1.7
mW, run 24), registers in RVT (0.54 mW, runs 27 and 28) and fewer hold cells (0.15 mW); a tree of LVT
buffers (0.55 mW on run 25's database) reached the registers 45 ps later (450.3 against 405.3 ps at SS after
balancing) and raised the hold cells at stitching from 317 to 769 (run 26 against run 27), and power recovery
by resizing (0.13 mW, run 24) cost setup slack, so neither was taken. What remains is the registers' own
12.5 mW (12,146 flip-flops, clocked every cycle apart from the frozen RTL's 140 gates), the tree's 5.1 mW,
most of it the registers' clock pin load, and the datapath's 10.3 mW. Two probes on run 29's database
(run 30) bound what is left to the flow: the other logic's SLVT and LVT cells moved to RVT wherever setup
slack allows (6,966 cells; the flavours share their layouts, so the wires stay) save 0.295 mW for 1.1 ps of
setup WNS at SS (28.543 mW by group, about 28.6 at sign-off), and gating the 707 registers that have an
enable of their own could save at most 0.62 mW; the other 11,419 flip-flops take every clock edge in the
frozen RTL. Neither is in the flow, so release 1.1's 28.9 mW stands.

## Release 1.0.1

Release 1.0.1 is commit 108603c, the earlier release, which rebuilds exactly. `make signoff` ran once from a
fresh clone of that commit with an empty build folder (run 20, 194 minutes on 8 threads, 170 of them in the
flow's stages) and gave `SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels,
faults`, as did `--release` on that build, and `make checks` passed all five checks. Its design is release
1.0's (commit d1d44a8, run 18); 1.0.1 changes only how the hand-off Liberty models are written, so that the
order of each pin's `timing()` groups is fixed (`flow/liberty_order.tcl`): a second clean rebuild of release
1.0 (run 19) had failed `rebuilt` on that order alone. Records: `runs/12_release_1_0_1.rst`; release 1.0's
are in `runs/11_clock_structure.rst`.

![routed layout](runs/routed.png)

## Targets and results

Every figure is from release 1.1's build (run 28; commits 497ee62 to b03b416 for the flow), with release
1.0's (run 20, equal to run 18's) beside it: sign-off's report unless the row names `make checks` (the
project's scripts) or `make handoff`.

| Target | Limit | Release 1.1 (run 28) | Release 1.0 (run 20) | Status |
|---|---|---|---|---|
| Clock `clk` at SS, setup | 1.0 GHz, WNS >= 0 | `func` +26.5 ps, TNS 0 (TT +248.7, FF +302.3); `shift` +464.2 ps | `func` +9.9 ps (TT +176.7, FF +268.7); `shift` +472.4 ps | met |
| Hold, every corner and mode | >= 0 with 8 ps uncertainty | SS +17.9, TT +11.3, FF +3.3 ps | SS +10.7, TT +12.0, FF +2.8 ps | met |
| Sustained throughput | <= 86.9 cycles a vector | 64 cycles (`bench_vector_cycles`) | 64 | met in RTL simulation |
| Throughput with both readies random every cycle | same vectors, bit-exact | 115.40 cycles a vector (`bench_random_ready_vector_cycles`) | 115.40 | met in RTL simulation |
| Sweep through an idle node, from the edge that takes ring-in beat 0 to the edge that sends the third ring-out beat | <= 160 cycles | 144 to 147 cycles over the slot phases (drain bench `idle_sweep` on this RTL, run 36; 135 to 137 at 4 lanes); 146 at the locked bench's one phase (`bench_sweep_cycles`, run 28) | 146 (`bench_sweep_cycles`, run 20) | met in RTL simulation |
| Residual loop | <= 18 cycles | 16 cycles; run-time check of every residual in the loop check (`tb/run_loop_check.sh`, in CI) | 16 | met in RTL simulation |
| Bench on the final netlist | pass from three random starts and all ones | 24 of 24 gate-level items on the synthesized and the final netlist | 24 of 24 | met |
| Equivalence, final to synthesized | proved | proved, 6 of 6 items | 6 of 6 | met |
| Size | about 50,000 cells, at most 100,000 | 52,920 cells at synthesis, 55,125 placed logic cells (`make checks`) | 52,920, 57,523 | met |
| Outline | die at most 28,657 um2 | 314.01 x 91.26 um, 28,656.6 um2; core 311.85 x 89.10 um | same | met |
| Utilization | 52% after scan insertion | 53.1% of the core for logic and macros when routed (`make checks`) | 54.0% | reported |
| Skew within `clk` | <= 80 ps at SS and FF | 34.1 ps at SS, 32.0 ps at FF over the register clock pins, extracted (`make checks`) | 44.1, 42.4 ps | met |
| Clock pin slew | <= 60 ps at TT | 49.7 ps | 46.1 ps | met |
| Port registers' clock arrival | within 50 ps of the mean | 18.3 ps (FF; 14.8 at SS) | 27.5 ps | met |
| Macros' clock lead | by design, hold into the macros | 110.5 to 145.4 ps ahead of the register mean at SS (`make checks`) | 100.0 to 141.5 ps | reported |
| SLVT share | <= 35% of cells | 14.4% of logic cells (`make checks`) | 13.9% | met |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, 476,620 um of wire | 478,992 um | met |
| Static IR drop | <= 3% per rail | 2.50% (17.5 mV), fed at the chip's M8 crossings | 2.50% | met |
| Power | reported | 95.7 mW on the workload at TT, of which 66.8 mW in the macros' estimates | 98.1 mW | estimate |
| DRC, LVS | clean | DRC 0 markers beyond the stock classes; sign-off's LVS check passed, which traces the GDS's metal and vias to the cells' pins (the kit has no LVS deck, so no device is extracted) | same | met |
| Coverage | 90% lines and branches | lines 100%, branches 99.6% | same | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | same | met |
| Scan shift through every chain | pass | 17 chains, 12,146 scan flip-flops, no mismatch, macro enables low (`make checks`) | same | met |
| Four-state reset simulation | no control output unknown | none after reset (`make checks`) | same | met |
| Stall and broadcast slack | >= 0 without exceptions | ready and freeze copies: worst setup +123.2 ps, hold +106.9 ps; reset into gate enables +42.9 ps; wire stages setup +483.1 ps, hold +6.2 ps; no exception on the paths (`make checks`) | +136.4, +93.0; +48.1; +541.5, +7.8 ps | met |
| Hand-off views | LEF, Liberty SS and FF, SPEF, SDC, GDS, pin order, current map | all written, each Liberty in its own session, check passes (`make handoff`); committed views renewed from run 28 | release 1.0.1's | met |

Still open, none of them a sign-off item: power, 0.7 mW over release 1.1's target (above); sign-off counts the `read_pending` mutant as a
survivor, which the project's own proof shows equivalent at 3 lanes; CI checks scan chains only on the
routed design, because they are stitched after the clock tree; the gaps listed under open points in
`doc/verification.rst`. Figures that rest on the macros' typical-only timing views (macro paths, macro
power) are estimates.

`runs/runs.rst` keeps each run with its record. The RTL is frozen at the sources of commit 0555c43 (see the
specification's floorplan section). Later RTL changes need a reason from a report, a review or a failing test.

## Building and testing

The project needs these installed tools: `signoff` (the machine's sign-off command, which judges every
result), Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Icarus Verilog, Verilator, Python 3 with
pytest, and the ASAP7 platform of the installed OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`), whose
views are read where they lie.

The test command, which CI runs, is:

    bash .ci/run

It runs the reference model's tests, sign-off of the lock, design, bench, coverage and mutants, the residual
loop check, the counter bench, the `read_pending` proof, release 1.2's patched RTL (sign-off of its lock,
design and bench, the crossing and drain benches on both releases' RTL, and the crossing mutants), the flow through detailed placement (whose global
stage stops on an unconnected supply pin, an unconstrained endpoint or a constraint that matches nothing),
early sign-off on the placed database and the floorplan check. It passed in a fresh clone with an empty HOME
at commit fe1bbb8 ("ci: 13 passed, 0 failed", about 1,500 s, the drain bench among them), at 6e72476 ("ci: 12 passed, 0 failed", 1,375 s, beside the ECO's checks), at 42147f6 (1,498 s on seven cores, beside ECO runs),
and at commit 26c4cee, release 1.1 ("ci: 8 passed, 0 failed", 1,033 s on seven cores, beside a sign-off run on
the other cores); at 108603c it took 1,007 s, and 763 s alone at d1d44a8.

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement in `build/flow/` (about 15 minutes on 8 threads in run 28) |
| `make route_global` | clock trunk and trees, scan stitching by clock leaf, and global route with repair (about 14 minutes) |
| `make final` | detailed route, the ECO, fixes and hold stages, `final.odb`, `final.gds`, SPEF and the routed picture (about 110 minutes) |
| `make handoff` | LEF abstract, Liberty at SS and FF (one session each), SPEF, SDC, GDS, netlist, pin order and current map in `build/flow/handoff/`, with their check (about 16 minutes) |
| `make handoff_views` | copies the LEF abstract, both Liberty models and the pin order into `handoff/`, which sign-off compares with each new build |
| `make checks` | the project's own checks of the final layout and netlist: layout figures, stall slack, scan shift, four-state simulation and the floorplan check |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off and `make checks`, then the same for release 1.2's ECO (`signoff/precoder_node_eco.toml`, `make eco_checks`) |
| `make eco_rtl`, `make eco_synth` | release 1.2's patched RTL in `build/eco/rtl/` and its synthesis in `build/eco/synth/` |
| `make eco_final` | the ECO on release 1.1's `final.odb`: compare points, patch, spares, held-net route, outputs in `build/eco/flow/` |
| `make eco_handoff`, `make eco_handoff_views`, `make eco_checks` | the ECO's hand-off views, their copy into `handoff/eco/`, and the project's checks with the crossing and drain benches on the ECO's netlist |
| `bash eco/run_crossings.sh`, `bash eco/run_mutants.sh` | the crossing bench on the patched RTL and on release 1.1's RTL (its recorded failure), and the crossing mutants |
| `bash eco/run_drain.sh` | the drain bench on the patched RTL and on release 1.1's RTL (its recorded failures) at 3 and 4 lanes |
| `make check_floorplan` | floorplan, pin and scan check of the placed database |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |

`build/` is best made a link to a folder outside the checkout. A stage reruns only when the content of its
inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | Verilog of the node, one module per file |
| `tb/` | self-checking bench and the macro models |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated bench stimulus and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's own and the hand-off models' |
| `flow/` | one Yosys, OpenROAD or KLayout script per stage, the pin order and the hand-off views |
| `scripts/` | floorplan and scan check, layout figures, stall slack, scan shift and four-state simulations, hand-off check, IR feed points; probes run by hand: hold cells by class, power by group and flavour, threshold-voltage swap, registers with an enable |
| `signoff/` | sign-off configuration, locked limits, generated IR feed points and the pending list |
| `runs/` | run table, run records, the sign-off figures and the layout pictures |
