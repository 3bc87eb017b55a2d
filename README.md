# precoder_node

`precoder_node` is a zero-forcing precoder node for a decentralized massive-MIMO downlink, in ASAP7, to be closed
at 1.0 GHz at SS (0.63 V, 100 C) as one flat block with eight SRAM macros. Residual vectors of twelve
users arrive on a ring, one per subcarrier. For each of its eight antennas the node forms the inner product
of the residual with the antenna's channel column, scales it by the stored inverse norm into a step, adds
the step to the antenna's transmit sample and subtracts step times column from the residual, which it then
forwards. After a vector's second sweep the samples go to the IFFT. Three user lanes process one vector every
64 cycles (15.6 M vectors/s against 11.5 M needed).

![placed layout](runs/placed.png)

The design is **not signed off**. The flow reaches global routing, where timing is not yet closed;
detailed routing, GDS, hand-off views and the whole sign-off run are still open (`signoff/pending`).

## Targets and results

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Clock `clk` at SS, setup | 1.0 GHz, WNS >= 0 | +155.8 ps placed with ideal clocks; +0.3 ps after the tree; -19.4 ps (TNS -74.8 ps) after global route | daba87b, run 2; 9b76d2e, run 5 | open |
| Hold at FF | >= 0 with 8 ps | +7.7 ps placed; +1.3 ps after the tree; -61.5 ps after global route, no repair there yet | daba87b, run 2; 9b76d2e, run 5 | open |
| Sustained throughput | <= 86.9 cycles a vector | 64 cycles (`bench_vector_cycles`) | 0555c43, bench `test=workload` | met in RTL simulation |
| Sweep through an idle node | <= 160 cycles | 144 cycles (`bench_sweep_cycles`) | 0555c43, bench `test=idle_sweep` | met in RTL simulation |
| Residual loop | <= 18 cycles | 16 cycles, held by an RTL assertion | 0555c43, every bench run | met in RTL simulation |
| Randomized readies, bit-exact, no vector lost | pass | pass | 0555c43, bench `test=random_ready` | met in RTL simulation |
| Size | about 50,000 cells, at most 100,000 | 52,870 cells at 3 lanes (61,781 at 4) | 0555c43, run 1 | met at synthesis |
| Utilization | 52% | 51.8% at the floorplan, outline 311.85 x 89.10 um core | daba87b, run 2 | met at placement |
| Skew within `clk` | <= 80 ps | 44.2 ps at SS, 45.8 ps at FF over the register clock pins, after the tree | 9b76d2e, run 5 | met after the tree; open until sign-off measures it |
| SLVT share | <= 35% of cells | 15.4% at synthesis | 0555c43, run 1 | open on the final layout |
| Signal layers | M1 to M7 | M2 to M7 in global route, no overflow | 9b76d2e, run 5 | open: no detailed routing |
| Static IR drop | <= 3% per rail | not measured | | open |
| Coverage | 90% lines and branches | lines 100%, branches 99.2% | 294d065, `.ci/run` in a fresh clone | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 294d065, `.ci/run` in a fresh clone | met |
| DRC, LVS | clean | not run | | open: no GDS |

Figures from the bench and sign-off's function checks come from `signoff run signoff/precoder_node.toml
--only lock,design,bench,coverage,mutants`. Flow figures come from `make place`, and `runs/runs.rst` keeps
each run with its record. Figures that rest on the macros' typical-only timing views are estimates.

## Building and testing

The project needs these installed tools: `signoff` (the machine's sign-off command, which judges every
result), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Python 3 with pytest, and the ASAP7
platform of the installed OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`), whose views are read where
they lie.

The test command, which CI runs, is:

    bash .ci/run

It runs the reference model's tests, sign-off of the lock, design, bench, coverage and mutants, the flow
through detailed placement (whose global stage stops on an unconnected supply pin, an unconstrained endpoint
or a constraint that matches nothing), early sign-off on the placed database and the floorplan check.

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement in `build/flow/` (about 8 minutes on 8 threads) |
| `make route_global` | scan stitching, clock tree and global route after placement (about 6 minutes) |
| `make synth LANES=4 BUILD_DIR=build/flow_lanes4` | synthesis at the other lane count |
| `make check_floorplan` | floorplan, pin and scan check of the placed database |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `signoff run signoff/precoder_node.toml` | the whole sign-off |

`build/` is best made a link to a folder outside the checkout. A stage reruns only when the content of its
inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | Verilog of the node, one module per file |
| `tb/` | self-checking bench and the macro models |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated bench stimulus and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own |
| `flow/` | one Yosys or OpenROAD script per stage, and the pin order |
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
