# precoder_node

`precoder_node` is a zero-forcing precoder node for a decentralized massive-MIMO downlink, in ASAP7, closed
at 1.0 GHz at SS (0.63 V, 100 C) as one flat block with eight SRAM macros. Residual vectors of twelve
users arrive on a ring, one per subcarrier. For each of its eight antennas the node forms the inner product
of the residual with the antenna's channel column, scales it by the stored inverse norm into a step, adds
the step to the antenna's transmit sample and subtracts step times column from the residual, which it then
forwards. After a vector's second sweep the samples go to the IFFT. Three user lanes process one vector every
64 cycles (15.6 M vectors/s against 11.5 M needed).

## Release 1.0.1

Release 1.0.1 is commit 108603c. `make signoff` ran once from a fresh clone of that commit with an empty
build folder (run 20, 194 minutes on 8 threads, 170 of them in the flow's stages): the flow to GDS, the
hand-off views, the whole sign-off and `make checks`. Sign-off's verdict was

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

and `make checks` passed all five of the project's checks (layout figures, stall slack, scan shift, four-state
simulation, floorplan check on the routed design). `signoff run signoff/precoder_node.toml --release` on the
same build ended with

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

The design is that of release 1.0 (commit d1d44a8, run 18): 1.0.1 changes only how the hand-off Liberty
models are written. A second clean rebuild of release 1.0 (run 19, commit 58ca39f, design files as d1d44a8)
ended `SIGNOFF FAIL precoder_node (not signed off): 29 passed; failed: rebuilt`: its FF model held the same
four `timing()` groups on `scan_enable` as the committed one, against `clk` and `pclk`, in the other order,
with the design unchanged between the two builds. `write_timing_model` leaves the groups of an input with
two related clocks in an order that the design does not fix (a probe showed it following where the clocks
lie in memory, not their names or the order of their creation), so `flow/handoff_model.tcl` now puts every
pin's groups in a fixed order (`flow/liberty_order.tcl`: related pin, timing type, sense, `when`, then the
group's text), and the committed models were put in that order with no value changed. In run 20 both
models built equal to the committed ones, and both written twice more in separate processes from its final
database came out identical. The flow's figures repeat at 8 threads (runs 17 to 20 give the same
sign-off figures); the text of a written model did not until this change. The pending list is empty. Records
are in `runs/12_release_1_0_1.rst`; release 1.0's are in `runs/11_clock_structure.rst`.

![routed layout](runs/routed.png)

## Targets and results

Every figure is from release 1.0.1 (commit 108603c, run 20), and each equals release 1.0's (commit d1d44a8,
run 18): sign-off's report unless the row names `make checks` (the project's scripts) or `make handoff`.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock `clk` at SS, setup | 1.0 GHz, WNS >= 0 | `func` +9.9 ps, TNS 0 (TT +176.7, FF +268.7); `shift` +472.4 ps | met |
| Hold, every corner and mode | >= 0 with 8 ps uncertainty | SS +10.7, TT +12.0, FF +2.8 ps | met |
| Sustained throughput | <= 86.9 cycles a vector | 64 cycles (`bench_vector_cycles`) | met in RTL simulation |
| Throughput with both readies random every cycle | same vectors, bit-exact | 115.40 cycles a vector, 640 of 640 vectors out (`FIGURE random_ready_vector_cycles 115.40`) | met in RTL simulation |
| Sweep through an idle node | <= 160 cycles | 146 cycles (`bench_sweep_cycles`) | met in RTL simulation |
| Residual loop | <= 18 cycles | 16 cycles; run-time check of every residual in the loop check (`tb/run_loop_check.sh`) | met in RTL simulation |
| Bench on the final netlist | pass from three random starts and all ones | 24 of 24 gate-level items passed on the synthesized and the final netlist | met |
| Equivalence, final to synthesized | proved | proved, 6 of 6 items | met |
| Size | about 50,000 cells, at most 100,000 | 52,920 cells at synthesis, 57,523 placed logic cells | met |
| Outline | die at most 28,657 um2 | 314.01 x 91.26 um, 28,656.6 um2; core 311.85 x 89.10 um | met |
| Utilization | 52% after scan insertion | 54.0% of the core for logic and macros when routed (`make checks`) | reported |
| Skew within `clk` | <= 80 ps at SS and FF | 44.1 ps at SS, 42.4 ps at FF over the register clock pins, extracted (`make checks`) | met |
| Clock pin slew | <= 60 ps at TT | 46.1 ps | met |
| Port registers' clock arrival | within 50 ps of the mean | 27.5 ps | met |
| Macros' clock lead | by design, hold into the macros | 100.0 to 141.5 ps ahead of the register mean at SS (`make checks`) | reported |
| SLVT share | <= 35% of cells | 13.9% of logic cells (`make checks`) | met |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, 478,992 um of wire | met |
| Static IR drop | <= 3% per rail | 2.50% (17.5 mV), fed at the chip's M8 crossings | met |
| Power | reported | 98.1 mW on the workload at TT, of which 66.8 mW in the macros' estimates | estimate |
| DRC, LVS | clean | DRC 0 markers beyond the stock classes; sign-off's LVS check passed, which traces the GDS's metal and vias to the cells' pins (the kit has no LVS deck, so no device is extracted) | met |
| Coverage | 90% lines and branches | lines 100%, branches 99.6% | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | met |
| Scan shift through every chain | pass | 17 chains, no mismatch, macro enables low (`make checks`) | met |
| Four-state reset simulation | no control output unknown | none after reset (`make checks`) | met |
| Stall and broadcast slack | >= 0 without exceptions | ready and freeze copies: worst setup +136.4 ps, hold +93.0 ps; reset into gate enables +48.1 ps; wire stages setup +541.5 ps, hold +7.8 ps; no exception on the paths (`make checks`) | met |
| Hand-off views | LEF, Liberty SS and FF, SPEF, SDC, GDS, pin order, current map | all written, each Liberty in its own session, check passes (`make handoff`); committed views equal to the release build | met |

Still open, none of them a sign-off item: the block has 3,049 hold cells, a third of run 5's 8,885 rather than
the small fraction aimed at: 848 come from a hold repair with ideal clocks before the tree, 689 of them on
macro inputs whose clocks the tree then puts 100 to 135 ps early, and a trial without that repair (run 16,
to global route, not in the release) had 738 fewer at global route for 7.5 ps less setup slack there; sign-off counts the `read_pending` mutant as a survivor, which the
project's own proof shows equivalent at 3 lanes; CI checks scan chains only on the routed design, because
they are stitched after the clock tree; the gaps listed under open points in `doc/verification.rst`. Figures
that rest on the macros' typical-only timing views (macro paths, macro power) are estimates.

## Release 1.1: work in progress, not released

After release 1.0.1 the main branch carries the flow changes for release 1.1 (hold-cell, area and power
recovery), which are not yet signed off. A `make signoff` of main is therefore not release 1.0.1: the
committed hand-off views and `runs/signoff.csv` are still release 1.0.1's, and `signoff/pending` lists
`rebuilt`, `record` and `slack` until a release 1.1 run renews them. Release 1.0.1 stays commit 108603c.

The flow changes: no hold repair before the clock tree; hold repaired at stitching and global route with the
kit's LVT HB delay cells and no margin; the scan leaves of each chain ordered against later capture clocks;
clock trees of BUFx4f leaves, BUFx6f levels and BUFx8 roots in place of BUFx8 and BUFx12; the routed stages
repair hold with BUFx2 again. The last change follows run 25, which used the HB cells in the routed stages
too; it has not been run. Records: `runs/13_recovery.rst`.

Figures of run 25 are the flow's own (final database and final-stage timing); sign-off, `make checks`
and `make handoff` were not run on it, so its skew, clock pin slew and port register figures are not known.

| Figure | Release 1.0 (run 20) | Release 1.1 flow so far | Target of 1.1 |
|---|---|---|---|
| Hold cells (hold WNS at FF) | 3,049 (+2.8 ps) | 1,611 (run 25: 645 before routing, 864 in the ECO stage, 99 in the fixes stage; hold WNS +7.4 ps) | at most 1,000 |
| Power at TT on the workload, cells but the macros | 31.2 mW (31.3 in sign-off) | 29.65 mW, estimate at global route (run 24); 31.42 mW for release 1.0 on the same estimate | at most 28.2 mW |
| Cell area | 9,239.8 um2 | 9,097.9 um2 (run 25), 141.9 less | below 1.0's by the area of the cells removed |
| Setup WNS `func` SS | +9.9 ps | -11.6 ps, the flow's final timing (run 25): an HB4xp67 behind `channel_valid` from the ECO stage | >= +9.9 ps |

Open for 1.1: the hold count, since the ECO stage's 10 ps margin, which the measured 17.8 ps move of its
new route justifies, falls on every endpoint that the earlier stages left near 0 (864 cells in run 25);
power, where the clock-tree change gave 1.7 mW of the 3.1 mW asked and power recovery 0.13 mW, while the
registers' own 13.0 mW are fixed by the frozen RTL's gating; the routed stages' hold repair as changed, not
yet run; the views, record, integration notes and a fresh-clone release run.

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
loop check, the counter bench, the `read_pending` proof, the flow through detailed placement (whose global
stage stops on an unconnected supply pin, an unconstrained endpoint or a constraint that matches nothing),
early sign-off on the placed database and the floorplan check. It passed in a fresh clone with an empty HOME
at commit 108603c ("ci: 8 passed, 0 failed", 1,007 s on seven cores, beside a detailed route on the other
cores; 763 s alone at d1d44a8).

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement in `build/flow/` (about 8 minutes on 8 threads) |
| `make route_global` | clock trunk and trees, scan stitching by clock leaf, and global route with repair (about 12 minutes) |
| `make final` | detailed route, the ECO, fixes and hold stages, `final.odb`, `final.gds`, SPEF and the routed picture (about 80 minutes) |
| `make handoff` | LEF abstract, Liberty at SS and FF (one session each), SPEF, SDC, GDS, netlist, pin order and current map in `build/flow/handoff/`, with their check (about 13 minutes) |
| `make handoff_views` | copies the LEF abstract, both Liberty models and the pin order into `handoff/`, which sign-off compares with each new build |
| `make checks` | the project's own checks of the final layout and netlist: layout figures, stall slack, scan shift, four-state simulation and the floorplan check |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off and `make checks` |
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
| `scripts/` | floorplan and scan check, layout figures, stall slack, scan shift and four-state simulations, hand-off check, IR feed points |
| `signoff/` | sign-off configuration, locked limits, generated IR feed points and the pending list |
| `runs/` | run table, run records, the sign-off figures and the layout pictures |
