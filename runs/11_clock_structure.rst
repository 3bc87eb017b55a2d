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
     - 8,885
     - 1,914 (1,672 after stitching, 242 at global route)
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
