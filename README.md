# precoder_node

`precoder_node` is a zero-forcing precoder node for a decentralized massive-MIMO downlink, in ASAP7, to be closed
at 1.0 GHz at SS (0.63 V, 100 C) as one flat block with eight SRAM macros. Residual vectors of twelve
users arrive on a ring, one per subcarrier. For each of its eight antennas the node forms the inner product
of the residual with the antenna's channel column, scales it by the stored inverse norm into a step, adds
the step to the antenna's transmit sample and subtracts step times column from the residual, which it then
forwards. After a vector's second sweep the samples go to the IFFT. Three user lanes process one vector every
64 cycles (15.6 M vectors/s against 11.5 M needed).

The design is **not signed off**. Commit 7c30afb rebuilt the clock structure (sections, cloned clock gates,
a trunk from the west pin, graded branch balance, scan chains ordered by clock leaf) and the layout from a
fresh clone to `final.odb` and GDS (run 13, records in `runs/11_clock_structure.rst`). On that routed
block, setup WNS in `func` is +14.7 ps at SS and +293.5 ps at FF, hold +12.6 ps at SS and +9.8 ps at FF,
and the `clk` register spread on the extracted design is 36.3 ps at SS against 80 (run 11: 136.0 ps). The
`make signoff` of that run stopped in `make handoff`: the workload simulation for the current map
(`scripts/workload_saif.py`) does not compile the new netlist, whose trunk nets are named like the trunk
buffers, so the hand-off views, the whole sign-off and release 1.0 have not run on it. The figures in the
table below are those of run 11 unless a row names run 13.

![routed layout](runs/routed.png)

## Targets and results

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Clock `clk` at SS, setup | 1.0 GHz, WNS >= 0 | +28.6 ps (TT +211.1, FF +281.6); shift mode +664.0 ps | 6090feb, run 11 | met |
| Hold, every corner | >= 0 with 8 ps uncertainty | SS +11.3, TT +10.6, FF +5.4 ps | 6090feb, run 11 | met |
| Sustained throughput | <= 86.9 cycles a vector | 64 cycles (`bench_vector_cycles`) | 6090feb, run 11 | met in RTL simulation |
| Sweep through an idle node | <= 160 cycles | 144 cycles (`bench_sweep_cycles`) | 6090feb, run 11 | met in RTL simulation |
| Residual loop | <= 18 cycles | 16 cycles, held by an RTL assertion | 6090feb, every bench run | met in RTL simulation |
| Bench on the final netlist | pass from three random starts and all ones | pass, 12 runs from four starts on the synthesized and the final netlist | 6090feb, run 11 | met |
| Equivalence, final to synthesized | proved | proved, with every register's clock, edge and reset | 6090feb, run 11 | met |
| Size | about 50,000 cells, at most 100,000 | 52,870 cells at synthesis (3 lanes) | 0555c43, run 1 | met |
| Utilization | 52% | 51.8% of the core after scan insertion, core 311.85 x 89.10 um; 57.8% of cells, taps and macros when routed | daba87b, run 2; 6090feb, run 11 | met |
| Skew within `clk` | <= 80 ps | 136.0 ps at SS, 128.8 ps at FF over the register clock pins (own script) | 6090feb, run 11 | **open** |
| Clock pin slew | <= 60 ps at TT | 250.6 ps at TT, 92 of 12,131 pins over | 6090feb, run 11 | **open** |
| Port registers' clock arrival | within 50 ps of the mean | 54.1 ps at SS, 2 of 525 port registers over | 6090feb, run 11 | **open** |
| SLVT share | <= 35% of cells | 10.5% of logic cells (own script) | 6090feb, run 11 | met |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, 466,443 um of wire | 6090feb, run 11 | met |
| Static IR drop | <= 3% per rail | 2.50% (17.5 mV), fed at the chip's M8 crossings | 6090feb, run 11 | met |
| Power | reported | 100.0 mW on the workload at TT, of which 66.7 mW in the macros' estimates | 6090feb, run 11 | estimate |
| DRC, LVS | clean | DRC 0 markers beyond the stock classes, LVS clean (opens, shorts, ports, wells) | 6090feb, run 11 | met |
| Coverage | 90% lines and branches | lines 100%, branches 99.2% | 6090feb, run 11 | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 6090feb, run 11 | met |
| Scan shift through every chain | pass | 17 chains, no mismatch, macro enables low | 6090feb, `make checks` | met |
| Four-state reset simulation | no control output unknown | no unknown control output after reset | 6090feb, `make checks` | met |
| Stall and broadcast slack | >= 0 without exceptions | worst setup +141.1 ps into the clock-gate enables, worst hold +10.3 ps, no exception on the paths | 6090feb, `make checks` | met |
| Hand-off views | LEF, Liberty SS and FF, SPEF, SDC, GDS | all views written, each corner's Liberty in its own session, check passes; no current map yet | 6090feb, `make handoff` | met, current map open |

Figures come from `signoff run signoff/precoder_node.toml` on the database that `make final` builds, and from
`make checks` and `make handoff` on the same database. `runs/runs.rst` keeps each run with its record. Figures
that rest on the macros' typical-only timing views (macro paths, macro power) are estimates.

The RTL is frozen at the sources of commit 0555c43 (see the specification's floorplan section). Later RTL
changes need a reason from a report, a review or a failing test.

## Building and testing

The project needs these installed tools: `signoff` (the machine's sign-off command, which judges every
result), Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Icarus Verilog, Verilator, Python 3 with
pytest, and the ASAP7 platform of the installed OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`), whose
views are read where they lie.

The test command, which CI runs, is:

    bash .ci/run

It runs the reference model's tests, sign-off of the lock, design, bench, coverage and mutants, the flow
through detailed placement (whose global stage stops on an unconnected supply pin, an unconstrained endpoint
or a constraint that matches nothing), early sign-off on the placed database and the floorplan check. It
passed in a fresh clone with an empty HOME at commit a710bde ("ci: 5 passed, 0 failed", 26 minutes on five
cores).

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement in `build/flow/` (about 8 minutes on 8 threads) |
| `make route_global` | scan stitching, clock tree and global route with repair (about 12 minutes) |
| `make final` | detailed route, the ECO, fixes and hold stages, `final.odb`, `final.gds`, SPEF and the routed picture (about 80 minutes) |
| `make handoff` | LEF abstract, Liberty at SS and FF (one session each), SPEF, SDC and GDS in `build/flow/handoff/`, with their check |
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
