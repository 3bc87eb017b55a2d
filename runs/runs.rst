Runs
====

Each row is one run of the flow or of sign-off that decided something. Timing is in ``func`` at the slow (SS)
and fast (FF) corners with ideal clocks until the clock tree exists, 5% derates, 10% on the macros, and 30 ps
setup and 8 ps hold uncertainty. Figures that rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - DRC
     - Cell area (um^2)
     - Record
   * - 1
     - 0555c43
     - synthesis, LANES 3 and 4
     - 
     - 
     - 
     - 
     - 
     - 7,759 (3), 9,054 (4)
     - ``01_first_synthesis.rst``
   * - 2
     - daba87b
     - detailed placement
     - +155.8
     - 0
     - +7.7
     - 0 (global-route estimate)
     - 
     - 8,643 after scan
     - ``02_placement.rst``
   * - 3
     - 2cdead2
     - clock tree
     - +7.4
     - 0
     - -12.5
     - 
     - 
     - 
     - ``04_clock_tree_and_global_route.rst``
   * - 4
     - 2cdead2
     - global route
     - -49.7
     - -64.6
     - -47.6
     - 0
     - 
     - 
     - ``04_clock_tree_and_global_route.rst``
   * - 5
     - 9b76d2e
     - global route, balanced tree
     - -19.4
     - -74.8
     - -61.5
     - 0
     - 
     - 
     - ``05_skew.rst``
   * - 6
     - f930151
     - detailed route, ECO with full reroute (flow's own extraction)
     - +25.3
     - 0
     - -15.1
     - 0
     - 0 router
     - 10,173
     - ``06_detailed_route.rst``
   * - 7
     - 7bf3edb
     - whole sign-off of run 6's database
     - +25.3
     - 0
     - -15.1
     - 0
     - 0 (DRC), 0 router
     - 10,173
     - ``07_first_signoff.rst``
   * - 8
     - trial branch, not landed
     - trials: lane seeds, trunk, held clock nets
     - +43.2
     - 0
     - -145.9
     - 
     - 
     - 
     - ``08_trunk_and_lane_trials.rst``
   * - 9
     - 817021d
     - fixes stage with clock changes
     - -39.1
     - -88.0
     - -70.3
     - 
     - 0 router
     - 
     - ``09_signoff_fixes.rst``
   * - 10
     - 982bc71
     - fixes without clock changes; whole sign-off
     - +28.6
     - 0
     - -19.7
     - 0
     - 0 router
     - 
     - ``09_signoff_fixes.rst``
   * - 11
     - 6090feb
     - hold round, final database; whole sign-off
     - +28.6
     - 0
     - +5.4
     - 0
     - 0 (DRC), 0 router
     - 10,205
     - ``10_final_signoff.rst``
   * - 12
     - e9086b7
     - sections, clock gate clones, trunk and branch balance; to global route
     - +23.1
     - 0
     - +10.0
     - 0
     - 
     - 
     - ``11_clock_structure.rst``
   * - 13
     - 7c30afb
     - routed from a fresh clone; stopped in the hand-off
     - +14.7
     - 0
     - +9.8
     - 0
     - 0 router
     - 
     - ``11_clock_structure.rst``
   * - 14
     - 830fc1b
     - run 13's database, trunk nets renamed; whole sign-off, SIGNOFF PASS
     - +14.5
     - 0
     - +7.3
     - 0
     - 0 (DRC), 0 router
     - 9,235
     - ``11_clock_structure.rst``
   * - 15
     - 1a50cc2
     - fresh clone, whole ``make signoff``; SIGNOFF FAIL (one slew pin, views)
     - +13.8
     - 0
     - +7.5
     - 0
     - 0 (DRC), 0 router
     - 9,239
     - ``11_clock_structure.rst``
   * - 16
     - 1a50cc2, trial
     - no hold repair before the tree; to global route
     - +6.2
     - 0
     - +10.0
     - 0
     - 
     - 
     - ``11_clock_structure.rst``
   * - 17
     - 830cdab
     - run 15's build from the hold stage, slew buffers; views renewed, SIGNOFF PASS
     - +9.9
     - 0
     - +2.8
     - 0
     - 0 (DRC), 0 router
     - 9,240
     - ``11_clock_structure.rst``
   * - 18
     - d1d44a8
     - release 1.0: fresh clone, whole ``make signoff``; SIGNOFF PASS
     - +9.9
     - 0
     - +2.8
     - 0
     - 0 (DRC), 0 router
     - 9,240
     - ``11_clock_structure.rst``
   * - 19
     - 58ca39f
     - second clean rebuild of release 1.0, whole ``make signoff``; SIGNOFF FAIL on ``rebuilt`` (FF model's group order)
     - +9.9
     - 0
     - +2.8
     - 0
     - 0 (DRC), 0 router
     - 9,240
     - ``12_release_1_0_1.rst``
   * - 20
     - 108603c
     - release 1.0.1: fresh clone, whole ``make signoff``; SIGNOFF PASS
     - +9.9
     - 0
     - +2.8
     - 0
     - 0 (DRC), 0 router
     - 9,240
     - ``12_release_1_0_1.rst``
   * - 21
     - 5cf6210, trial
     - no hold repair before the tree, no margin before routing; to global route
     - +11.7
     - 0
     - 0.0
     - 0
     - 
     - 
     - ``13_recovery.rst``
   * - 22
     - 5cf6210, trial
     - scan leaves by clock arrival, HB cells allowed; stopped at stitching
     - 
     - 
     - 
     - 
     - 
     - 
     - ``13_recovery.rst``
   * - 23
     - 5cf6210, trial
     - hold repair with LVT HB cells alone; to global route
     - +17.7
     - 0
     - 0.0
     - 0
     - 
     - 
     - ``13_recovery.rst``
   * - 24
     - 5cf6210, trial
     - clock trees of BUFx4f, BUFx6f and BUFx8; to global route
     - +16.3
     - 0
     - 0.0
     - 0
     - 
     - 
     - ``13_recovery.rst``
   * - 25
     - 5cf6210, trial
     - run 24 routed, HB hold cells in every stage; final stage, no sign-off (flow timing)
     - -11.6
     - -15.1
     - +7.4
     - 0
     - 
     - 9,098
     - ``13_recovery.rst``
   * - 26
     - 497ee62 (before commit), trial
     - (a) ECO stage routing only touched nets, on run 25's detailed route: stopped on DRT-1231 in three rounds; (b) registers in RVT with an LVT clock tree: to stitching
     - (b) -38.6 after stitching
     - 
     - 
     - 
     - 
     - 
     - ``14_release_1_1.rst``
   * - 27
     - 497ee62 (revert at 40 ps), trial
     - registers in RVT after the tree, SLVT tree; to global route
     - +8.5
     - 0
     - 0.0
     - 0
     - 
     - 
     - ``14_release_1_1.rst``
   * - 28
     - 497ee62, then b03b416 before its ECO stage; fresh clone
     - release 1.1: sign-off (FAIL on rebuilt and record with 1.0.1's views), then --record and --release on the same build with the renewed views
     - +26.5
     - 0
     - +3.3
     - 0
     - 0
     - 8,996
     - ``14_release_1_1.rst``
   * - 29
     - aed40eb (release 1.1's files), fresh clone; --release at 6ef5f75
     - release 1.1 from one fresh ``make signoff``: SIGNOFF PASS (30 passed), then ``--release``: SIGNOFF PASS (30 passed)
     - +26.5
     - 0
     - +3.3
     - 0
     - 0
     - 8,996
     - ``14_release_1_1.rst``
   * - 30
     - 28bda7a, probes on run 29's final database
     - power: by flavour; other logic to RVT by slack (6,966 cells, -0.295 mW, 28.543 mW by group); enable registers counted (707 of 12,126)
     - +25.4 (probe)
     - 0
     - +3.3 (probe)
     - 
     - 
     - 
     - ``14_release_1_1.rst``
   * - 31
     - 42147f6
     - release 1.2's patched RTL: locked testbench, crossing bench on both releases' RTL and the patched synthesis, crossing mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``15_release_1_2.rst``
   * - 32
     - 42147f6, on run 29's final database
     - release 1.2's ECO stages: compare points, patch (67 cells added, 51 removed), spares (374 cells), held-net route not converged
     - 
     - 
     - 
     - 
     - 8 to 240 (route rounds)
     - 
     - ``15_release_1_2.rst``
   * - 33
     - 5c5dd98 to 95f0a8b, on run 29's final database
     - release 1.2's ECO to GDS and hand-off views: route clean after 5 rounds with 6 held nets released; ECO sign-off FAIL on ``nets_rerouted`` 219 (goal 214) and ``record``, 29 passed
     - +26.6
     - 0
     - +3.8
     - 
     - 0
     - 9,037.5
     - ``15_release_1_2.rst``
   * - 34
     - 7bc8cb7, ``make signoff`` from a fresh clone
     - release 1.1 rebuilt: SIGNOFF PASS, record 19 of 19, checks 5 of 5; release 1.2's ECO as run 33: FAIL on ``nets_rerouted`` 219 and ``record``
     - +26.6
     - 0
     - +3.8
     - 
     - 0
     - 9,037.5
     - ``15_release_1_2.rst``
   * - 35
     - 1192277, on run 29's final database
     - ECO route with keepouts before releases and patch cells off held wires over their pins: clean after 3 rounds, 214 nets with new wires; ECO sign-off with ``--record``
     - +25.5
     - 0
     - +5.1
     - 
     - 0
     - 9,037.5
     - ``15_release_1_2.rst``
   * - 36
     - fb73af0
     - release 1.2's drain change on the patched RTL: drain bench 10 of 10, release 1.1 failing as recorded; idle sweep 144 to 147 cycles over the slot phases (135 to 137 at 4 lanes)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``15_release_1_2.rst``
   * - 37
     - 22e7d6a to 1d01990, ``make handoff`` from a fresh clone, then the ECO
     - release 1.1 rebuilt: SIGNOFF PASS, record 19 of 19, checks 5 of 5; the ECO of both patches: first patch missed setup by 62.7 ps, second clean after 3 rounds, 449 nets with new wires, SIGNOFF PASS with ``--record``, eco_checks 8 of 8
     - +25.1
     - 0
     - +4.4
     - 
     - 0
     - 9,039.9
     - ``15_release_1_2.rst``
