Release 1.2: runs 31 to 37
==========================

Release 1.2 removes the ratio that release 1.1's crossings need between ``clk`` and ``pclk``, as a
functional ECO on release 1.1's routed database. The RTL change is ``eco/crossings.patch``, which
``make eco_rtl`` applies to a copy in ``build/eco/rtl/``. Release 1.1's RTL, flow, configuration, views and
record are unchanged.

Run 31: the patched RTL
-----------------------

Commit 42147f6. Reading the RTL found seven places where a crossing or a reset rests on the ratio of the
clocks (review rows X1 to X7). The patch keeps a ``pclk`` reset from dropping a load request, takes the
reset off the group fields, and takes it off the ``pclk`` synchronizers of ``compute_reset`` and of the load
acknowledge. The counter handshake is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off ``lock,design,bench``, ``precoder_node_eco`` on the patched RTL
     - 3, 14 and 16 items passed; the locked testbench unchanged, ``bench_vector_cycles`` 64
   * - crossing bench, patched RTL (9 ratios and saturation)
     - 10 of 10 pass
   * - crossing bench, release 1.1's RTL
     - 9 of 10 fail with the recorded line, the saturation run passes; 70 s for both
   * - crossing bench, patched synthesis netlist
     - 10 of 10 pass, 1,074 s on four cores
   * - crossing bench, release 1.1's final netlist (run 29)
     - 10 of 10 as recorded, 1,425 s
   * - mutants of the crossing logic (16)
     - 15 caught, ``counter_take_level`` equivalent at the ports
   * - four-state simulation, patched synthesis netlist
     - PASS, 15 s

Release 1.1's first miss, at ``clk`` 9.97 ns:

    BENCH FAIL clk 9.97 ns pclk 10.00 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000

It is the gap in ``load_busy`` after a ``pclk`` reset (row X3), which release 1.1 shows at every ratio. The
cleared group fields (row X1) come later in the same step. The mutant that puts release 1.1's clear of the
fields back shows them: ``BENCH FAIL clk 9.97 ns pclk 10.00 ns, pclk reset during a load request 101:
channel_ready still high after the last word of the load`` (a load of count zero runs on past the 32 words
fed).

The first copy of the counters after a ``pclk`` reset can be one that the ``clk`` side held through the
reset: 131 ns old against the bound of 128 ns in one run. The specification now says so, and the bench allows
it up to 15 ``pclk`` plus 8 ``clk`` cycles after ``presetn`` rises.

Run 32: the ECO stages on release 1.1's database
------------------------------------------------

Commit 42147f6 with the stages of ``eco/eco.mk`` as they stood, on run 29's ``final.odb`` (equal to
release 1.1 in every figure of the record), 8 threads.

Compare points (``eco/compare.tcl``, SAT on each cone, registers, clock gates and macros cut by name):

.. list-table::
   :header-rows: 1

   * - Class
     - Points
     - Changed
   * - register next state
     - 12,146
     - 15
   * - register clock
     - 12,146
     - 0
   * - clock gate input
     - 357
     - 0
   * - macro input
     - 941
     - 0
   * - output port bits (``pslverr``, ``prdata`` and ``pready`` among them)
     - 335
     - 0

The 15 are the next states of ``registers.load_request_reg``, the ten group field registers and the four
synchronizer stages. ``pslverr`` and ``prdata`` reach ``load_busy`` and the refusal combinationally, and the
comparison proves them equal as functions of the registers, so they keep their logic (review row E2).

The patch copies the 15 cones from the patched synthesis: 67 cells added in free sites beside their loads
in the west port band, 51 logic cells removed that then drove nothing (with their 51 nets) and 67 filler
and decap cells removed where the new cells stand, 129 nets to route, no flip-flop added or removed, every start cell locked around legalization and none moved.

Spares: 34 clusters of 11 cells (NAND2, NOR2, two inverters, BUFx2, AOI21, OAI21, AO22 for the missing
2-input mux, SDFHx1 with its clock tied low, TIELO and TIEHI), 374 cells in RVT with LVT ties, 331 filler
and decap cells removed for them. The farthest register is 22.98 um from a spare (limit 25 um).
Leakage at TT is 36.1 nW in all, from the Liberty views' average leakage. A first placement put two spare
flip-flops under held clock wires on M2, which the held route cannot mend, so spares now keep out of sites
under routed M1 and M2 wires and V1 cuts.

The picture shows the patch cells (red, west port band) and the spare clusters (green, numbered):

.. image:: eco_places.png

Route with every other net held as special wiring in a scratch session from the DEF: the first trial
routed the 158 patch and spare nets in 58 minutes and left 8 violations, M2 shorts of spare tie nets and
patch nets against held wires. The stage then releases the held nets that a violation names and routes
again. By the fifth round 44 held nets had been released, most of them for corner spacing on M2 and M3
among the dense wires around the patch cells at x = 2 to 7 um, and the violations rose (240 at a fifth of
the fifth round). A later trial placed the patch cells with a cost for held M2 wires and V1 cuts over their
sites. Its scratch route was clean in the second round (one held net released in the first), but the check
of the assembled design found 23 markers that involve the patch, the spares or the new fill. The scratch
session sees the held nets as special wiring, and the markers (corner spacing on M2 and M3 among them)
appear only once those wires are regular again. Why the router accepts them against special wiring has not
been established. No final database was written, so the ECO has no sign-off figures yet.

A database assembled by hand from the second round of that trial (not a stage output, not in the record)
gave these figures, with sign-off's ``--only`` runs on it. Placement passed 4 of 4. Routing failed on the 23
markers, with no open or short. ``equiv``, ``structure`` and ``frozen`` stopped, because each spare cluster's
tie net has the name of its tie cell (``spare_NN_tie_lo``), which the written netlist cannot hold. On a copy
with the 34 tie nets renamed, ``equiv`` passed 6 of 6 and ``structure`` 7 of 7. ``frozen`` failed only on
placement (the 51 removed gates) and on the clock tree (the 34 spare flip-flops), which its exception
list must name. 164 nets had new wires: 101 new, 62 patch nets routed again and one released net. Every clock
net and the trunk kept release 1.1's wires. Timing on it, from the ECO's own timing script:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``func``
     - +42.8
     - +17.1
     - +293.7
     - +3.7
   * - ``shift``
     - +469.4
     - +17.1
     - +724.0
     - +5.1

A plain incremental route of the assembled design, tried as the alternative, took 20 minutes, left 5
violations and routed the four ``clk`` trunk nets again, so it was set aside.

Run 33: the held-net route converges, and the ECO's sign-off
------------------------------------------------------------

Commits 5c5dd98 (route), 7d1be4a (final stage), c95109f and 95f0a8b (configuration and hand-off views), on
run 29's ``final.odb``, 8 threads, ``make eco_final`` and ``make eco_handoff_views`` in the working build.

Cause of the markers. A check of the assembled design in the box x 0 to 12 um, y 30 to 48 um gave 18
corner spacing markers with every wire regular, and none with the held nets made special wiring again. With
the held nets' shapes in that box turned into obstructions, the same check gave the same places (47 corner
spacing markers, the extra ones on the corners of via enclosures that an obstruction keeps apart from its
wire). The router therefore checks corner spacing against an obstruction and not against a special wire.
The scratch session now turns every held net with a shape within 5 um of a routed net's cells into
obstructions (21,320 nets in the first round) and keeps the others as special wiring.

Keepouts. In a first trial of that session (not kept), the four markers left on the assembled design
became keepouts, and one of them blocked a patch net's only way to its pin: the next two rounds stopped on a
short between ``_31376_`` and the keepout. A marker with a held net now releases that net, which is routed
again with the patch; keepouts remain only for markers with a clock net or with no held net (none arose).

The check of the whole die took 28 GB and was stopped for memory beside the flow of another build; the
assembled design is now checked in boxes 1 um around the routed wires and the new fill (33 boxes, 2 minutes
a round).

The stage was clean after round 5, in 2,397 s, with 575 fill cells added. Held nets released, each routed
again (``reports/eco_wires.txt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Round and reason
   * - ``_31426_``
     - 1: short on M2 at (6.187, 38.718) um with the patch net ``eco_31573``, whose pin it covers
   * - ``_31594_``
     - 2: corner spacing on M4 at (5.581, 35.880) with ``eco_31452``, on regular wires
   * - ``net35320``
     - 2: corner spacing on M4 at (7.301, 39.912) with ``eco_31582``
   * - ``net447``
     - 3: metal spacing on M4 at (7.283, 37.152) with ``_31153_``
   * - ``_31469_``
     - 3: corner spacing on M2 at (5.765, 45.522) with ``_31376_``
   * - ``_31374_``
     - 4: corner spacing on M4 at (2.339, 39.960) with ``_31367_``

Five of the six are M4 markers or M2 corner spacing that the router did not see against obstructions. M4's
corner rule applies corner to corner only (``CORNERONLY``), and an obstruction has no corners of its own in
the router's check; that is the likely cause for M4, not shown.

Wires against release 1.1 (the stage's own count, ``eco/wire_changes.py``): 101 new nets routed (67 of the
patch and the 34 spare tie nets), 68 nets routed again (62 patch nets and the 6 released ones), 51 nets
removed with their drivers; every other net, the clock nets and the ``clk`` trunk among them, keeps its
wires. Sign-off counts ``nets_rerouted`` 219 on the same database; the difference of one from the 220
above has not been traced.

The DEF route lost the technology's layer resistances, and the hand-off's current map then stopped
(PSM-0021). The final stage now copies them from release 1.1's database, and the hand-off views build. The
LEF equals release 1.1's but for the order of the two supply pins; the pin order file is equal.

Sign-off of the ECO configuration on this build (``signoff run signoff/precoder_node_eco.toml -j 8``,
1,000 s):

    SIGNOFF FAIL precoder_node_eco (not signed off): 29 passed; failed: goals, record; not applicable: antenna, levels, faults

``goals`` failed on ``nets_rerouted`` 219 against at most 214 (the patch's 129 routed and 51 removed nets
and the 34 spare tie nets); the 5 over come from the six released held nets, with sign-off counting one
net fewer than the stage. ``record`` failed because
``runs/signoff.csv`` has no row for ``precoder_node_eco`` yet; it is recorded only from a build that passes.
Everything else passed: ``frozen`` 7 of 7 (no start cell moved, the 51 removed gates and the 34 spare
flip-flops as listed), ``equiv`` 6 of 6 and ``rtl`` 6 of 6 against the patched RTL, ``routing`` 6 of 6,
``drc`` 3 of 3, ``lvs`` 7 of 7, ``crossings`` 9 of 9, ``rebuilt`` 4 of 4. Figures beside release 1.1 (run 29's
sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 29)
     - ECO (run 33)
   * - Setup WNS ``func`` SS, TT, FF (ps)
     - +26.5, +195.7, +283.9
     - +26.6, +196.1, +283.9
   * - Hold WNS ``func`` SS, TT, FF (ps)
     - +17.9, +11.3, +3.3
     - +17.7, +11.3, +3.8
   * - Setup WNS ``shift`` SS, FF (ps)
     - +464.1, +718.1
     - +464.0, +718.0
   * - Hold WNS ``shift`` SS, FF (ps)
     - +17.9, +3.3
     - +17.7, +3.8
   * - Skew within ``clk`` (ps)
     - 34.1
     - 33.1
   * - Port registers from the mean, SS, TT, FF (ps)
     - 14.8, 16.7, 18.3
     - 15.0, 16.4, 18.0
   * - ``clk`` arrival at SS, FF; ``pclk`` at SS (ps)
     - 381.6, 238.6; 57.1
     - 381.8, 238.6; 57.2
   * - Worst clock pin slew, TT (ps)
     - 49.7
     - 49.7
   * - Power at TT on the workload (mW)
     - 95.671 (leakage 1.1511)
     - 95.673 (leakage 1.1516)
   * - Cell area (um2), placed cells
     - 8,996.2; 55,125
     - 9,037.5; 55,515
   * - IR drop (%)
     - 2.50
     - 2.50
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 
     - 407, 51, 0

No ``clk`` setup or hold WNS, skew, clock pin slew or port register figure moves by more than 2 ps. The
power rises by 2.5 uW, 0.5 uW of it leakage; the spares' share is their leakage alone, 36.1 nW at TT by
the Liberty views' sums (their inputs are tied, so they do not switch). ``cells_added`` is sign-off's count
(407); the stage added 67 patch cells and 374 spare cells (441), and the difference of 34, one a spare
cluster, has not been traced.

The scan shift check's self-test gained a fault for the spares: a spare flip-flop whose clock is moved from
its tie net to a clock net must count as a flip-flop on no chain. On the ECO's netlist it was detected
(``fault spare: detected: 1 scan flip-flops are on no chain, first spare_00_sdfh``), and the other six
faults were detected as before.

Run 34: ``make signoff`` from a fresh clone, run 33's scripts
-------------------------------------------------------------

A clone of 278c86d in ``/work`` with an empty build folder and an empty ``HOME``, 8 threads, ran ``make
handoff`` (release 1.1's flow and views, about 2 h 37 min). It then took commit c95109f before its ECO
stages began, 94e9af5 (the final stage keeps the floorplan's area properties) while the route ran and before
the final stage, and 7bc8cb7 (layout figures leave tied spare flip-flops out) before ``make signoff``, which
found every stage up to date. Stages are redone when their inputs' content changes, so the build is what a
``make signoff`` of 7bc8cb7 gives; its ECO scripts are run 33's. The ECO's route repeated run 33's exactly
(the same six released nets, the same rounds), and its hand-off views equal the committed ones.

Release 1.1's configuration on its own views and record:

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

with ``rebuilt`` 4 of 4 and ``record`` 19 of 19 (every figure equal to run 29's), and ``make checks`` passed
all five. Release 1.2's configuration:

    SIGNOFF FAIL precoder_node_eco (not signed off): 29 passed; failed: goals, record; not applicable: antenna, levels, faults

on ``nets_rerouted`` 219 (at most 214) and on the missing record, as in run 33.
``make eco_checks`` on the ECO's layout passed all six: layout figures, stall slack, scan shift, four-state,
routed outline, and the crossing bench on the ECO's final netlist (10 of 10, 1,409 s). ``make signoff``
therefore ended with an error, on the ECO's verdict alone.

Run 35: keepouts before releases, and patch cells off held wires over their pins
--------------------------------------------------------------------------------

Two trials in build folders of their own. On run 33's patch placement, a marker on the assembled design
with a held net first becomes a keepout for the routed net; the held net is released only where the routed
net cannot avoid the keepout (the scratch session then drops it), or where it meets a marker again in a later
round. Clean after round 3, one held net released (``_31426_``, over a patch pin, round 1), two keepouts on M4:
215 nets with new wires by the same geometry comparison as sign-off's (62 patch nets routed again, 101 new,
51 removed, and ``_31426_``), against 219.

The patch placement then costs a held M2 wire over one of a new cell's pins 4 um more (commit 1192277, with
the keepouts). The route was clean after round 3 in 1,529 s, with 584 fill cells. Round 1 left no
router violation; six markers on the assembled design became keepouts, and in round 2 the routed net
``_31376_`` could not avoid the one for corner spacing on M2 at (5.765, 45.522) um, so ``_31469_`` was
released. Routed again, it took exactly its old wires (in run 33 it did the same), so 214 nets have new
wires: the patch's 62 nets routed again, 101 new nets (67 of the patch, 34 spare tie nets) and 51 removed,
no held net among them. This build is in the working build folder (``build/eco/flow``); the final stage,
hand-off views and sign-off ran on it with ``make eco_final``, ``make eco_handoff_views`` and sign-off.
``runs/eco_places.png`` (patch cells red in the west port band, spare clusters green and numbered) and
``runs/eco_routed.png`` now show this build; run 32's placement picture is replaced.

The Liberty views changed with the new placement (the LEF and pin order did not) and are committed from
this build. ``signoff run signoff/precoder_node_eco.toml -j 8 --record`` on it (about 1,050 s) gave

    SIGNOFF PASS precoder_node_eco: 30 passed; not applicable: antenna, levels, faults, record

with ``goals`` 5 of 5 (``nets_rerouted`` 214, at most 214; ``cells_moved`` 0), ``frozen`` 7 of 7, ``equiv``
and ``rtl`` 6 of 6, ``rebuilt`` 4 of 4, and ``record`` not applicable because it wrote the ECO's 17 rows of
``runs/signoff.csv``. This is a working build, not the release build: the release's ``make signoff`` from a
fresh clone and ``--release`` have not run with these scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 29)
     - ECO (run 35)
   * - Setup WNS ``func`` SS, TT, FF (ps)
     - +26.5, +195.7, +283.9
     - +25.5, +197.4, +284.7
   * - Hold WNS ``func`` SS, TT, FF (ps)
     - +17.9, +11.3, +3.3
     - +17.9, +11.3, +5.1
   * - Setup WNS ``shift`` SS, FF; hold SS, FF (ps)
     - +464.1, +718.1; +17.9, +3.3
     - +462.6, +717.5; +17.9, +5.1
   * - Skew within ``clk`` (ps)
     - 34.1
     - 33.1
   * - Port registers from the mean, SS, TT, FF (ps)
     - 14.8, 16.7, 18.3
     - 16.4, 15.6, 17.3
   * - ``clk`` arrival at SS, FF; ``pclk`` at SS (ps)
     - 381.6, 238.6; 57.1
     - 383.0, 239.5; 57.3
   * - Worst clock pin slew, TT (ps)
     - 49.7
     - 49.7
   * - Power at TT on the workload (mW)
     - 95.671 (leakage 1.1511)
     - 95.674 (leakage 1.1516)
   * - Cell area (um2), placed cells
     - 8,996.2; 55,125
     - 9,037.5; 55,515
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``nets_rerouted``
     - 
     - 407, 51, 0, 214

No ``clk`` setup or hold WNS, skew, clock pin slew or port register figure moves by more than 2 ps. The
largest moves are the hold WNS at FF (+1.8 ps, a scan path in the buffer, away from the patch), the port
registers at SS (+1.6 ps) and the mean ``clk`` arrival at SS (+1.4 ps). Every clock net keeps its wires, so
the arrival moves through extraction: the new wires beside the west trunk root are the likely cause, not
shown. Power rises by 3.4 uW; the spares' share is their leakage, 36.1 nW at TT.

``make eco_checks`` on this build passed all six: layout figures, stall slack, scan shift, four-state,
routed outline and the crossing bench on the ECO's final netlist (10 of 10, 1,129 s). CI in a fresh clone of
6e72476 with an empty ``HOME``: ``ci: 12 passed, 0 failed`` in 1,375 s.

Run 36: the drain change
------------------------

Commits 5dcc51f to 71565cc. With ``ring_out_ready`` or ``tx_ready`` low from power-up, or sampled low from
two to four edges after a sweep's last output beat, a channel load waited for the readies although no sweep
was ahead of it (review row D1). The drain counted 16 advancing cycles from the last active slot, and the
count started from zero at a ``clk`` reset. ``eco/drain.patch``, applied after ``eco/crossings.patch``, ends
the drain once no slot is active, no finished sweep waits for the egress line and the line and both port
registers are empty, and removes the count's five registers.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off ``lock,design,bench``, ``precoder_node_eco``, both patches
     - 3, 14 and 16 items passed, ``bench_sweep_cycles`` 146, ``bench_vector_cycles`` 64
   * - drain bench, patched RTL, 3 and 4 lanes
     - 10 of 10 pass (62 s for all four designs on three cores)
   * - drain bench, release 1.1's RTL, 3 and 4 lanes
     - the eight drain runs fail with their recorded lines, ``idle_sweep`` passes
   * - drain bench, patched synthesis netlist, before ``idle_sweep`` was added
     - 4 of 4 pass, 563 s on four cores
   * - crossing bench, patched RTL and release 1.1's
     - 20 passed as required (64 s)
   * - mutants of the crossing logic (16)
     - 15 caught, ``counter_take_level`` equivalent, as before
   * - mutants of the drain condition, by hand (6)
     - 5 caught, the transmit port register's term redundant in operation (verification plan)

The idle sweep from the edge that takes ring-in beat 0 to the edge that sends the third ring-out beat, over
48 start offsets at 3 lanes and 45 at 4 (three rotations), on both RTLs:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Latency by slot phase (cycles)
     - Minimum, maximum
   * - 3
     - 144, 147, 146, 145, repeating every 4 cycles
     - 144, 147
   * - 4
     - 137, 136, 135, repeating every 3 cycles
     - 135, 137

The compare of release 1.1's synthesis against the patched one now finds 29 changed next states (the 15 of
the crossings, ``channels.state``, ``freeze``, ``channel_ready`` and the ten bits of ``accepted``, whose
drain-state terms change) and the five registers of the count, which leave the comparison and are taken out
by the patch.

Run 37: the release run
-----------------------

``make handoff`` from a fresh clone of commit 22e7d6a with an empty build folder and an empty ``HOME``, on 8
threads (3 h 6 min). The base stages' inputs did not change after that commit, and the clone took the
later commits before the ECO stages used them. The parts of ``make signoff`` then ran on that build as their
inputs landed, some side by side: release 1.1's sign-off and ``make checks``, the ECO stages, its hand-off
views, ``make eco_checks``, and the ECO's sign-off with ``--record``, then with ``--release``.

Release 1.1 rebuilt: ``SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels,
faults``, with ``record`` 19 of 19 and ``rebuilt`` 4 of 4, and ``make checks`` passed all five.

The ECO's first patch (commit 4f268ad) routed clean after three rounds but missed setup at SS by 62.7 ps on
``tx_valid`` and by 49.9 ps into ``channels.accepted``. The drain's AND tree took the QN of
``ports.transmit_valid_register_reg`` (x = 135 um) to a new AND5 at x = 231 um, so 96 um of new wire gave
that pin a slew of 327 ps, and the tree then crossed the strip to the channel load's state at x = 70 um in
weak cells (AND5x1, AND4x1 in LVT, AND3x1). The patch now takes a register output that feeds a new cell
more than 20 um away through a BUFx4f beside the register (8 leaves), and gives the new cells on nets longer
than 20 um SLVT at twice the drive (7 cells). The placement estimate moved those paths from -77.6 and
-60.2 ps to +20.5 and +73.2 ps. The buffers shared their output nets' names, which stopped Verilator in the
hand-off, so the final stage renames such an instance with the suffix ``_cell`` on the routed database.

The second patch (commit 899dbbe, final stage of 9d18506): 172 cells added (164 of the cones and 8 leaf
buffers), 118 start cells removed (the five registers of the drain count and 113 logic cells with no load
left), 156 filler and decap cells removed, 296 nets to route, no start cell moved. The scan links after the
five registers take their scan inputs, and the five chain positions leave the ECO's chain report. The route
was clean after round 3 (1,918 s, 779 fill cells). Round 1 left no router violation and 11 markers on the
assembled design, which became keepouts; in round 2 the routed net ``_31376_`` again could not avoid the
keepout for corner spacing on M2 at (5.765, 45.522) um, and ``_31469_`` was released and routed again, this
time onto new wires.

From ``reports/eco_wires.txt``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
   * - new nets, routed (172 of the patch, 34 spare tie nets)
     - 206
   * - nets routed again (124 patch nets, among them two clock leaf nets; one released held net)
     - 125
   * - nets removed with their drivers
     - 118
   * - ``nets_rerouted`` in all
     - 449

The two clock leaf nets are ``clknet_3_7__leaf_control.control_clock_section1`` (two sinks removed) and
``clknet_4_0_0_control.control_clock`` (three). Every other clock net and the trunk keep release 1.1's wires.

``signoff run signoff/precoder_node_eco.toml -j 8 --record`` gave

    SIGNOFF PASS precoder_node_eco: 30 passed; not applicable: antenna, levels, faults, record

with ``goals`` 5 of 5 (``nets_rerouted`` 449, at most 449; ``cells_moved`` 0), ``frozen`` 7 of 7 (118
placement and 39 clock tree changes allowed by the exception list), ``equiv`` and ``rtl`` 6 of 6 against
the patched RTL, ``rebuilt`` 4 of 4 against the views committed from this build (the Liberty views changed,
the LEF and pin order did not), and the ECO's 17 rows of ``runs/signoff.csv`` written. With those rows
committed (commit 1d01990), ``signoff run signoff/precoder_node_eco.toml -j 8 --release`` on the same build
(about 1,080 s) gave

    SIGNOFF PASS precoder_node_eco: 31 passed; not applicable: antenna, levels, faults

with ``record`` 19 of 19. Sign-off's slack: ``func`` setup +25.1, +194.1 and +280.1 ps at SS, TT and FF,
hold +17.7, +10.9 and +4.4 ps; ``shift`` setup +463.6 and +717.9 ps at SS and FF, hold +17.7 and +4.4 ps;
skew 33.1 ps, port registers 17.7 ps from the mean, clock pin slew 49.7 ps, IR drop 2.50%, DRC 0 markers
beyond the stock classes. The worst setup path at TT and FF is now the patched one from ``channel_valid``
into ``channels.accepted[4]_reg``, 3.8 ps below release 1.1's worst at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 29)
     - ECO (run 35)
     - ECO (run 37)
   * - Setup WNS ``func`` SS (ps), sign-off
     - +26.5
     - +25.5
     - +25.1
   * - Hold WNS, sign-off (ps)
     - +3.3
     - +5.1
     - +4.4
   * - ``func`` SS setup, hold; FF setup, hold (ps), the ECO's timing script
     - 
     - 
     - +25.1, +17.7; +280.2, +4.1
   * - ``shift`` SS setup, hold; FF setup, hold (ps), the ECO's timing script
     - 
     - 
     - +463.6, +22.6; +717.9, +3.8
   * - Skew within ``clk`` at SS, FF (ps)
     - 34.1, 32.0
     - 33.1
     - 33.1, 29.1
   * - Mean ``clk`` arrival at SS, FF (ps)
     - 381.6, 238.6
     - 383.0, 239.5
     - 390.9, 246.3
   * - Power at TT on the workload (mW)
     - 95.671
     - 95.674
     - 95.676
   * - Cell area (um2); placed logic cells
     - 8,996.2; 55,125
     - 9,037.5; 55,515
     - 9,039.9; 55,553
   * - ``nets_rerouted``
     - 
     - 214
     - 449

Every ``clk`` sink arrives 9.3 ps later at SS and 7.7 ps at FF, with the trunk's wires unchanged. The
trunk's stage from root to centre takes 53.7 ps against 46.0 ps, and from the west buffer to tap 0 29.7
against 26.1 ps, because the extracted capacitance of ``clk_trunk_net_root`` rose from 17.8 to 23.7 fF and
that of ``clk_trunk_net_west`` from 13.8 to 17.9 fF. The drain's new wires run beside the trunk along the
middle of the strip, and the held-net route keeps the trunk at the LEF's spacing, not at its double spacing.
Skew and setup slack move by 1.4 ps at most, since the shift is nearly the same at every sink. The hand-off views
carry the later insertion.

``runs/eco_routed.png`` shows this build. ``runs/eco_places.png`` is still run 35's placement, which shows
only the crossing patch and the spares.

``make eco_checks`` on this build passed all eight: layout figures, stall slack, scan shift (12,175 scan
flip-flops, 34 spares with a tied clock left out, 17 chains), four-state, routed outline, the crossing bench
on the ECO's final netlist (10 of 10, 1,299 s) and the drain bench on it (5 of 5, 519 s, idle sweep 144 to
147 cycles).

Open
----

* The trunk's 9.3 ps of extra insertion at SS from the drain's wires beside it: a route that kept the
  trunk's double spacing against new wires would avoid it, and none has been tried.
* The cause of run 35's 1.4 ps move in the mean ``clk`` arrival was not shown; run 37 shows the same
  mechanism at a larger size.
