Clock structure for the strip
=============================

Run 11 left 136 ps of spread over the ``clk`` register clock pins on the routed block. Its tree was the
tool's own from the pin, balanced by 1,254 BUFx2 delay buffers on placement estimates, and gated branches
spanned the strip because the lanes interleaved and one clock gate served registers from end to end.
Run 12 rebuilt the placement and the clock stage on the same RTL (commits 9aaa44e to e9086b7, in
``build/flow`` up to global route). Every figure here is from that folder; arrivals are at SS on placement
parasitics unless the line says otherwise.

Placement
---------

Each lane's cells are seeded over its third of the lane zone, the scheduler and step scaler over lane 1's,
and global placement goes on from the seed with an initial density penalty of 0.01. At the default penalty
(8e-5) the lanes slid back together; at 1e-3 lane 1 still spread from 150 to 256 um. Fences were not used,
because three of them stopped placement in run 8 (GPL-0301). The APB registers and the ready copies are
moved after placement, the registers into the port band and each copy to the centroid of the enables that
it reaches.

.. list-table::
   :header-rows: 1

   * - Unit, 90% of cells within (um)
     - Guide
     - Run 2 (mean x)
     - Run 12
   * - lane 0
     - 65.8 to 138.8
     - 214.6
     - 87.2 to 157.4
   * - lane 1
     - 138.8 to 211.9
     - 162.0
     - 156.9 to 224.3
   * - lane 2
     - 211.9 to 284.9
     - 127.8
     - 211.3 to 262.5
   * - step scaler
     - 138.8 to 211.9
     - 166.8
     - 134.6 to 273.5
   * - APB registers
     - 1.1 to 9.1
     - 43.8
     - 1.9 to 7.2

The lanes now lie west to east with about 10 um of overlap between neighbours. The step scaler still spreads
over lanes 1 and 2, because its sample registers feed both transmit macros.

Clock tree
----------

The stage clones 18 of the 119 clock gates into 21 clones, builds the trunk (taps at 5.1, 102.3, 175.4 and
248.4 um), gives the 8 macros a clock driver each, and builds the trees below the taps and gates. The
trials went as follows.

#. Trunk and the tool's trees alone: 191 to 203 ps of spread. The early end was the registers on the taps'
   own trees, which pass no gate, and the late end the deepest gated trees (1,000 registers).
#. Graded delay cells ahead of each early branch, the target recomputed in every pass: the second pass
   chased its own overshoot (target 381 then 425 ps) and ended at 209.7 ps. The target is now fixed at the
   latest branch after the tree, and a cell that overshoots is swapped for a faster one. The HB cells
   proved slower than their table at light load (HB4xp67_R 93.6 ps against 75), so the first pass measures
   them: 36.3 ps of spread, 425 cells.
#. The macros' clock pins (25 fF each) sat two to a BUFx8 leaf behind 60 um of wire: 245 ps of slew at TT
   on ``channels.macros[1]``. Each macro now has a driver of its own beside its pins.
#. A leaf of ``ports.egress_gate`` reached registers 45 um apart and arrived 441 ps, and a clone of one
   register arrived 48 ps early. Clusters are now held to 20 um, and a section with fewer than 20 of a
   gate's registers joins a neighbour's group (18 gates split instead of 52).
#. A delay cell ahead of a tree buffer that fed both registers and other buffers delayed everything below
   it, and the spread grew to 84.0 ps. A register group behind such a buffer now gets its own cell between
   the buffer and the registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - clk register spread after the tree, SS (ps)
     - 44.2
     - 28.8 (350.2 to 379.0)
   * - clk register spread on global-route parasitics, SS (ps)
     - 105 (run 8 measure)
     - 32.5 (362.7 to 395.2)
   * - balance cells
     - 1,254 BUFx2
     - 396 graded cells
   * - macro clock lead over the register mean, SS (ps)
     - 30 to 95
     - 100 to 150
   * - worst clock pin slew at TT, placement estimate (ps)
     - 
     - 60.3 with BUFx12f macro drivers, then BUFx16f
   * - links between two leaves, scan chains
     - 7,123 of 12,114 (location order)
     - 1,028 of 12,129, worst link skew 20.0 ps
   * - hold cells to global route
     - 8,885 (run 5)
     - 2,762 (848 at placement repair, 1,672 after stitching, 242 at global route)
   * - WNS / hold SS after global route (ps)
     - -19.4 / -12.0 (run 5)
     - +23.1 / +11.3, overflow 0

Balancing on global-route parasitics was tried in the global-route stage and stopped with a crash inside
``insert_buffer`` (``dpl::Opendp::pointOffMacro`` in ``legalCellPos``). With 32.5 ps of spread there it is
not needed, so that stage only reports the branch arrivals. The worst setup path after the tree is the
synchronized reset into a clone's enable (+16.7 ps at SS), whose OR gate stands with the original gate in
the east; timing repair at global route took it to +23.1 ps. The routed result is run 13.

Routed, run 13
--------------

``make signoff`` from a fresh clone of commit 7c30afb routed the block to ``final.odb`` and GDS. The first
attempt at double-width trunk wires left 18 Rect Only violations on M5 in detailed routing and was stopped;
the rule now doubles the spacing only. On the routed block: setup WNS +14.7 ps at SS and +293.5 ps at FF,
hold +12.6 ps at SS and +9.8 ps at FF (``17_final`` timing), and 36.3 ps of ``clk`` register spread on the
extracted design at the ECO stage (288.9 to 325.2 ps), with the macros 98 to 141 ps ahead of the register
mean. The run then stopped in ``make handoff``: Verilator rejects the final netlist in
``scripts/workload_saif.py``, because each trunk buffer and its output net share a name
(``clk_trunk_tap0``). The whole sign-off, the hand-off views and ``make checks`` did not run. A second flow
run beside it in ``build/flow`` was ended by the kernel's out-of-memory killer during its ECO stage's
detailed route, with two detailed routes of about 24 GB each in 47 GB.

Sign-off of the routed block, run 14
------------------------------------

Commit 830fc1b names the trunk nets ``clk_trunk_net_<name>``, apart from the buffers ``clk_trunk_<name>``. To
learn what else sign-off would find before a two-hour release run, the eight nets of run 13's
``16_hold.odb`` were renamed in place in a scratch copy of that build folder, and the final stage, the
hand-off, the whole sign-off and the project's checks were run on it (run 14). The flow from commit 830fc1b
in ``build/flow`` gave the same instances, masters, positions, orientations, connections and route guides
as run 13 through global route, apart from the names of the trunk nets and of the tree cells named after
them, and the same detailed route (478,463 um, 581,834 vias). Run 14's database did not, however, stand for
what the committed files build: see run 15.

Sign-off gave 27 checks passed and three failed: ``rebuilt`` (the committed views were still run 11's),
``record`` (run 11's figures) and ``clocks``, whose only failure was the pending row
``precoder_node:clocks`` that nothing failed under any more. ``scripts/layout_figures.tcl`` and
``scripts/stall_slack.tcl`` stopped on six cell outputs without parasitics: the inverters that rebuild the
freeze copies' Q from the scan flops' QN, whose output no cell reads, so routing gave their nets no wire.
The check now counts a cell output without loads apart, as it did an input port without loads, and still
fails on a loaded driver without parasitics. With the views and the record renewed and the pending list
empty, ``signoff run signoff/precoder_node.toml --record`` gave ``SIGNOFF PASS precoder_node: 29 passed;
not applicable: frozen, antenna, levels, faults, record``, and ``make checks`` passed all five checks.

.. list-table::
   :header-rows: 1

   * - Figure (run 14, sign-off unless named; superseded by runs 15 and 17)
     - Value
   * - setup WNS ``func`` SS / TT / FF (ps)
     - +14.5 / +218.4 / +294.2, TNS 0
   * - setup WNS ``shift`` SS / TT / FF (ps)
     - +481.9 / +638.3 / +725.4
   * - hold WNS SS / TT / FF, both modes (ps)
     - +15.0 / +12.7 / +7.3
   * - ``clk`` register spread, extracted, SS / FF (ps, ``scripts/layout_figures.tcl``)
     - 38.3 (347.1 to 385.4) / 31.9 (219.8 to 251.7)
   * - ``clk`` macro clock pins, SS (ps)
     - 231.3 to 266.0, 100.9 to 135.6 ahead of the register mean of 366.9
   * - ``pclk`` register spread, SS (ps)
     - 3.5 (56.1 to 59.6)
   * - worst clock pin slew at TT (ps)
     - 43.3
   * - latest port register after the mean, SS (ps)
     - 17.1
   * - clock cells
     - 8 trunk, 8 macro drivers, 1,320 tree buffers, 405 balance cells, 140 clock gates (119 and 21 clones)
   * - hold cells
     - 2,999: 848 at placement repair, 1,752 after stitching, 234 at global route, 119 in the ECO stage, 46
       in the fixes stage, none in the hold stage (run 5's record: 8,885)
   * - SLVT share of logic cells
     - 13.9% of 57,465 (``scripts/layout_figures.tcl``)
   * - utilization, logic and macros
     - 54.0% of the core (54.3% with tap cells)
   * - static IR drop
     - 17.5 mV (2.50%)
   * - DRC, router
     - 0 violations, 0 router violations
   * - power, workload at TT
     - 98.1 mW, of which 66.8 mW in the macros' estimates

The hold count fell to a third of run 5's, not to the small fraction that the clock work aimed at. The 848
cells of the placement repair are added with ideal clocks, before the tree, on register paths shorter than
the hold time, 8 ps of uncertainty and the 10 ps margin; the 1,752 after stitching are on scan links
between registers of different leaves. Neither has been traced further.

Release attempt from a fresh clone, run 15
------------------------------------------

``make signoff`` ran from a fresh clone of commit 1a50cc2 with an empty build folder: 122 minutes for the
flow, the hand-off, sign-off and ``make checks`` on 8 threads. Sign-off gave ``SIGNOFF FAIL precoder_node
(not signed off): 28 passed; failed: electrical, rebuilt``. ``make checks`` passed all five checks.

* ``rebuilt``: the committed views from run 14 differ from the ones built (LEF, and 1,224 and 1,149 Liberty
  entries at SS and FF, a few ps each). The detailed route was the same as run 13's, but from there the
  runs part: run 13's ECO, fixes and hold stages read SPEF files in which a trunk net and a trunk buffer
  had the same name, and OpenSTA dropped 1,001 of their parasitic entries (STA-1652, ``pin
  clk_trunk_west:47 not found``) without stopping. Those stages repaired against a trunk with part of its
  wire missing. Run 15, with the nets named apart, read every entry, and its repairs differ. Run 13's
  figures and run 14's views therefore belong to a database that the committed flow no longer builds.
* ``electrical``: one pin over the slew limit at SS, ``channels._35820_/A`` at 335.5 ps against 320 (and so
  in both modes). Its net runs 48 um from ``channels.staged_data[17]_reg`` (QN of an SDFHx1, 23 fF). The
  hold stage's ``repair_design`` had found it (RSZ-0034) and changed nothing, because on the routed
  database it sees no wire parasitics (EST-0027).

.. list-table::
   :header-rows: 1

   * - Figure (run 15, sign-off unless named)
     - Value
   * - setup WNS ``func`` SS / TT / FF (ps)
     - +13.8 / +178.7 / +268.7
   * - hold WNS SS / TT / FF (ps)
     - +10.8 / +13.3 / +7.5
   * - ``clk`` register spread, extracted, SS / FF (ps, ``make checks``)
     - 44.0 / 42.6
   * - worst clock pin slew at TT, latest port register after the mean (ps)
     - 46.1, 27.5
   * - IR drop, power at TT
     - 2.50% (17.5 mV), 98.1 mW (66.8 mW macros, estimate)

The hold stage now puts a buffer beside the driver of every net with a pin above 95% of the limit at either
corner, found from OpenSTA's slew report on the extracted wires (commits 08223aa and 830cdab). On run 15's
final database this gave ten nets: scan flop outputs with a far load, inverters of x1 and x2 driving long
nets, and three scan-enable buffers whose farther half of loads moves to a second buffer of the same cell.
The first version reused the name of the stage's record of net pins for the load list, so every net looked
touched and was routed again; it was stopped and mended before its detailed route.

Slew buffers in the hold stage, run 17
--------------------------------------

The build folder of run 15 was taken on at commit 830cdab: ``make signoff`` found every stage up to
``15_fixes`` up to date and ran the hold stage, the final stage, the hand-off, sign-off and ``make checks``
(45 minutes). The hold stage added the ten buffers and routed 64 nets again. Sign-off gave ``SIGNOFF FAIL
precoder_node (not signed off): 29 passed; failed: rebuilt``, with ``electrical`` passing, and ``make
checks`` passed all five checks. With that build's views in ``handoff/``,
``signoff run signoff/precoder_node.toml --record`` gave ``SIGNOFF PASS precoder_node: 29 passed; not applicable: frozen, antenna,
levels, faults, record``. The views and the record were committed with this record, and release 1.0 is
the fresh-clone run of that commit (run 18).

.. list-table::
   :header-rows: 1

   * - Figure (run 17, sign-off unless named)
     - Value
   * - setup WNS ``func`` SS / TT / FF (ps)
     - +9.9 / +176.7 / +268.7, TNS 0
   * - setup WNS ``shift`` SS / TT / FF (ps)
     - +472.4 / +631.6 / +720.5
   * - hold WNS SS / TT / FF, both modes (ps)
     - +10.7 / +12.0 / +2.8
   * - ``clk`` register spread, extracted, SS / FF (ps, ``make checks``)
     - 44.1 (347.2 to 391.3) / 42.4 (220.7 to 263.1)
   * - ``clk`` macro clock pins, SS (ps, ``make checks``)
     - 226.4 to 267.9, 100.0 to 141.5 ahead of the register mean of 367.9
   * - ``pclk`` register spread, SS (ps)
     - 3.7 (56.1 to 59.8)
   * - worst clock pin slew at TT (ps)
     - 46.1
   * - latest port register after the mean, SS (ps)
     - 27.5
   * - clock cells
     - 8 trunk, 8 macro drivers, 1,320 tree buffers, 405 balance cells, 140 clock gates (119 and 21 clones)
   * - hold cells
     - 3,049: 848 at placement repair, 1,752 after stitching, 234 at global route, 138 in the ECO stage, 77
       in the fixes stage, none in the hold stage; 10 slew buffers
   * - SLVT share of logic cells (``make checks``)
     - 13.9% of 57,523
   * - utilization, logic and macros (``make checks``)
     - 54.0% of the core (54.3% with tap cells)
   * - static IR drop
     - 17.5 mV (2.50%)
   * - DRC, router
     - 0 violations, 0 router violations, 478,992 um of wire
   * - power, workload at TT
     - 98.1 mW, of which 66.8 mW in the macros' estimates

The register spread is 44.1 ps at SS against 38.3 in run 14. The two builds share the detailed route and
part in the ECO, fixes and hold stages, which in run 14's history repaired against the incomplete trunk
parasitics; where the 5.8 ps come from has not been traced. The latest register is
``transmit.overwrite_count[13]_reg`` (391.3 ps at SS), the earliest ``ports.residual_previous[64]_reg``.

Release 1.0, run 18
-------------------

``make signoff`` ran from a fresh clone of commit d1d44a8 with an empty build folder: 123 minutes on 8
threads. Sign-off gave ``SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels,
faults``, with ``rebuilt`` and ``record`` passing against the views and record of run 17, and ``make
checks`` passed all five checks. All 100 figures of sign-off's report equal run 17's except the bench's
simulation time, and ``scripts/layout_figures.tcl`` gave the same report, so the figures repeat at 8
threads. The text of the hand-off models does not always: a later clean rebuild of the same design (run 19,
``12_release_1_0_1.rst``) built the FF model with two groups of ``scan_enable`` in the other order. ``signoff run signoff/precoder_node.toml --release`` on that build ended with
``SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults``.

Hold repair before the tree, run 16 (trial to global route)
------------------------------------------------------------

Of the 848 hold cells that the placement repair adds, 689 end at macro inputs: with ideal clocks the repair
sees the macros' 50 ps hold time against registers clocked at the same time, but the tree then clocks the
macros 100 to 135 ps ahead of their registers, which gives that hold back. A trial in a build folder of its
own left hold out of the placement repair, so that the first hold repair is the one after stitching, on the
built tree (``flow/repair.tcl`` without its ``repair_timing -hold``; not committed, because the release's
views and record stand for the committed flow).

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run 13
     - Run 16
   * - hold cells in the design after placement, after stitching, after global route
     - 848, 2,600, 2,834
     - 0, 1,905, 2,096
   * - setup WNS SS / hold SS / hold FF (ps)
     - +13.7 / +10.1 / +9.7
     - +6.2 / +10.2 / +10.0
   * - ``clk`` register spread on global-route parasitics, SS (ps)
     - 38.3 (379.6 to 417.9)
     - 34.7 (377.0 to 411.7)
   * - overflow, wire (um)
     - 0, 586,212
     - 0, 585,282

The trial saves 738 hold cells at global route for 7.5 ps of setup at SS there.
