Release 1.1: runs 26 to 28
==========================

Run 25 (``13_recovery.rst``) left three things open: the ECO stage's 10 ps hold margin fell on every endpoint
near 0 (864 cells), the routed stages' change back to BUFx2 had not been run, and power was 1.4 mW short of
the target. Runs 26 and 27 are trials; run 28 is the release run.

Run 26: the ECO stage on run 25's detailed route, and registers in RVT with an LVT tree
-------------------------------------------------------------------------------------

Two trials side by side, each in a build folder of its own.

ECO stage on run 25's detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack at the endpoints of run 25's extracted detailed route (``14_eco_before.spef``, the flow's
constraints with ``scan_enable`` free, every endpoint counted once at its worst path):

.. list-table::
   :header-rows: 1

   * - Corner
     - below 0 ps
     - below 2
     - below 3
     - below 5
     - below 8
     - below 10
     - below 12
   * - SS
     - 3
     - 6
     - 8
     - 16
     - 35
     - 64
     - 121
   * - FF
     - 28
     - 131
     - 214
     - 381
     - 672
     - 898
     - 1,237

Run 25's ECO stage repaired at 10 ps and added 864 cells, about one an endpoint below 10 ps at FF. The
stage was run again on the same database with the release 1.1 script of that moment: hold margin 5 ps,
BUFx2, and only the nets of added, resized or moved cells routed again, as the fixes and hold stages do.
It found 383 endpoints and inserted 370 hold buffers, and routed 975 nets again. The detailed route then
stopped with DRT-1231 (a pin without an access point) on pins whose nets the stage had not touched:
``ports.sample_copy[145]_reg/SE``, then ``lanes[1].updates.load[2].value[0]_reg/SE``, then
``buffer.macros[2].hold.held_data[47]_reg/SI``, one a round, each after the wires of the pin's net had been
removed and the route run again (``flow/reroute.tcl``); the fourth round was stopped when the approach was
dropped. The SE and SI pins of SDFHx1 are short M2 shapes inside the cell, reached from above. The ECO stage
now removes every signal wire and routes the block again along the global routes that it keeps (only the
repaired nets get new ones), so that every pin gets new access points; release 1.0 made a new global route
instead. The retry on DRT-1231 stays in the three routed stages.

Registers in RVT, clock tree in LVT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes on run 25's final database (its own SPEF, TT, an older workload SAIF, so only the differences
count): every register in RVT took the design's power down by 0.64 mW and setup WNS at SS from -11.6 to
-31.4 ps; the clock tree's SLVT buffers in LVT took another 0.55 mW, and in RVT 0.20 mW more, but
unbalanced the tree (hold WNS at SS -13.3 and -60.6 ps) as a swap after the tree must.

Built from placement with the tree in LVT, and after balancing every register in RVT whose worst setup
slack at D and at its output was above 80 ps, taken one by one on the timing that the changes before it
left (12,136 in RVT, 10 kept), the registers' clock arrived at 450.3 ps on average at SS after balancing
(388.5 ps in run 23's SLVT tree), stitching repaired 650 endpoints with 769 cells (run 24: 512), and
``ports.tx_first_reg`` in RVT drove 19.5 fF in 223 ps, leaving the output ``tx_first`` at -38.6 ps after
stitching. A first attempt to change the registers before the tree, on ideal clocks, took all 12,146 and
stopped the stage at the next buffer insertion (EST-0104). The tree stays SLVT; the registers change after
balancing, with a check after the change, and their slack is read once before any change.

Run 27: registers in RVT after the tree, to global route
--------------------------------------------------------

Commit 497ee62 less its last threshold: in the clock tree stage, after balancing, every register whose worst
setup slack at D and at its output is above 80 ps goes to RVT, then those at 40 ps or less go back. 12,133
went to RVT and none back; 13 stayed LVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 27
   * - hold cells after stitching, after global route
     - 512, 645
     - 317, 435
   * - stitching: endpoints repaired; scan links between leaves, functional D pins below 0 before repair
     - 
     - 303; 52, 234
   * - setup WNS SS, hold WNS FF at global route (ps)
     - +16.3, 0.0
     - +8.5, 0.0
   * - power at TT on the workload, cells but the macros, estimate at global route (mW)
     - 29.65 (registers 13.13)
     - 29.01 (registers 12.54)

The worst setup path at global route is ``ports.tx_first_reg`` to the output ``tx_first``: the register, in
RVT, kept 48.1 ps after its change on placement estimates with 6.5 fF on its output, and drives 17.3 fF in
209.7 ps at SS once its scan link and the global route's wires are on it. The threshold for going back is
therefore 60 ps in commit 497ee62; in run 28 it took two registers back, not ``ports.tx_first_reg``, whose
load grows at stitching.

Run 28: the release run
-----------------------

``make signoff`` from a fresh clone of commit 497ee62 with an empty build folder, on cores 0 to 7 with 8
threads, beside run 26's probe and power estimates of run 27 on the other cores until the detailed route
began. While the detailed route ran, the clone took commits 4123406 and b03b416, which change only
``flow/eco.tcl``; the ECO stage had not started, and every stage before it is independent of that file, so
the build is the one that a fresh ``make signoff`` of b03b416 gives. Stages took 139 minutes (detailed
route 32, ECO stage 32, fixes 21, hold 23), ``make handoff`` 16, and the whole target 176 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS, FF (ps)
     - Cells added for hold
   * - clock tree (registers: 12,133 to RVT, 2 back to LVT, 13 never changed)
     - +27.3
     - -64.2, -40.3 (before any hold repair)
     - 0
   * - stitching (303 endpoints)
     - -19.3 (``tx_first``, repaired at global route)
     - -0.4, -1.4 (HB cells, no margin)
     - 317
   * - global route
     - +8.5
     - +0.2, 0.0
     - 118
   * - detailed route, extracted
     - +26.6
     - +7.1, -3.1
     - 
   * - ECO stage (167 endpoints below 5 ps; every signal wire routed again along the kept global routes)
     - +23.7 after it
     - +17.8, +4.0 after it
     - 168
   * - fixes stage (24 slew misses, 21 buffers; 11 hold endpoints; 210 nets routed again)
     - +23.6 after it
     - -0.5, -3.2 after it
     - 11
   * - hold stage (3 hold endpoints, 14 slew buffers; 57 nets routed again)
     - +26.5 (final)
     - +17.9, +3.3 (final)
     - 3

The ECO stage's new route moved the worst hold slack at FF by 1.0 ps from its 5 ps margin, against 17.8 ps
for release 1.0's new global route; the fixes stage's route of the nets it touched moved it by 8.2 ps, more
than the 4.7 ps seen before in that stage, and the hold stage repaired the three endpoints below its margin.
Sign-off read the same figures as the flow's final extraction.

Sign-off of the build gave ``SIGNOFF FAIL precoder_node (not signed off): 28 passed; failed: rebuilt,
record``: the committed views and record were release 1.0.1's, and the rows of ``signoff/pending`` that were
to keep them open named no design (``rebuilt`` rather than ``precoder_node:rebuilt``), so sign-off did not
read them. ``make checks`` passed all five
checks. ``make handoff_views`` then renewed the LEF and both Liberty models in the clone (the pin order was
unchanged), the pending list was emptied, and ``signoff run signoff/precoder_node.toml --record`` on the same
build gave::

    SIGNOFF PASS precoder_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``rebuilt`` 4 of 4, and wrote the 17 figures of ``runs/signoff.csv`` (``record`` not applicable). ``signoff run signoff/precoder_node.toml --release`` on the build, with the
release commit's files (26c4cee, pulled into the clone), gave::

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

Hold cells by stage and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_cells.tcl`` on run 28's final database and SPEF (the method of ``13_recovery.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Macro input
     - Scan input
     - Functional D
     - Total
   * - stitching (HB cells, no margin)
     - 0
     - 70
     - 247
     - 317
   * - global route (HB cells, no margin)
     - 0
     - 8
     - 110
     - 118
   * - ECO stage (BUFx2, 5 ps)
     - 0
     - 76
     - 92
     - 168
   * - fixes stage (BUFx2, 5 ps)
     - 0
     - 5
     - 6
     - 11
   * - hold stage (BUFx2, 5 ps)
     - 0
     - 3
     - 0
     - 3
   * - all
     - 0
     - 162
     - 455
     - 617

Over the worst hold path through each cell: the scan cells hold by +8.5 ps at worst, with 28.2 ps of hold
cells on the mean path, which would hold by -6.2 ps without them, at a skew of +5.0 ps on average (-9.2 to
+25.4); the functional cells hold by +8.6 ps at worst, with 48.7 ps of cells on the mean path, -12.3 ps
without them, at a skew of +108.6 ps on average (+3.5 to +149.0): most are paths from the macros' outputs,
whose clocks lead the registers' by design. No macro input needs a cell.

Power by group
~~~~~~~~~~~~~~

``scripts/power_groups.tcl`` on run 28's final database, its hand-off SPEF and the workload SAIF of ``make
handoff``, at TT.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 20 (mW)
     - Run 28 (mW)
   * - clock trunk (8 cells)
     - 0.131
     - 0.132
   * - macro clock drivers (8)
     - 0.222
     - 0.227
   * - clock tree buffers (1,320: 931 BUFx12 and 389 BUFx8 in run 20; 389 BUFx4f, 264 BUFx6f and 667 BUFx8 in run 28)
     - 6.763
     - 5.058
   * - clock balance cells (405; 396)
     - 0.545
     - 0.516
   * - clock gates (140)
     - 0.096
     - 0.091
   * - registers (12,146)
     - 13.036
     - 12.499
   * - hold cells (3,049; 617)
     - 0.161
     - 0.015
   * - slew buffers (10; 14)
     - 0.001
     - 0.009
   * - other logic
     - 10.268
     - 10.292
   * - all cells but the macros
     - 31.222
     - 28.838
   * - macros, Liberty views; the specification's estimate
     - 30.652; 36.000 (estimate)
     - 30.652; 36.000 (estimate)

Sign-off gives 95.7 mW for the block, 28.9 mW of it beside the macros' figures (release 1.0: 98.1 and 31.3).
The target of at most 28.2 mW is missed by 0.7 mW. The registers' own power (10.7 mW of it internal, at
their clock pins) and the tree's switching (3.0 mW, mostly the registers' clock pin load) are set by 12,146
flip-flops that the frozen RTL clocks every cycle apart from its 140 gates.

Cell area
~~~~~~~~~

By group, from the final databases (um2; run 20, run 28): hold cells 222.3, 57.4; clock tree buffers
285.2, 200.6; balance cells 30.7, 30.9; registers 4,427.2, 4,427.2; other logic 4,231.3, 4,236.6; clock gates,
trunk, macro drivers and slew buffers 43.1, 43.6. The cell area fell by 243.6 um2 (9,239.8 to 8,996.2), more
than the 164.9 um2 of the 2,432 hold cells removed; the smaller tree buffers gave 84.6 um2, and the rest grew
by 5.9 um2.

CI
~~

``bash .ci/run`` in a fresh clone of 26c4cee with an empty HOME, on cores 8 to 14 beside the ``--release``
run: "ci: 8 passed, 0 failed", 1,033 s.

Run 29: the release from a fresh clone
--------------------------------------

``make signoff`` from a fresh clone of aed40eb (the files of release commit 26c4cee; only the README and the
run records differ) with an empty build folder, on 8 threads, gave::

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

with ``rebuilt`` 4 of 4 (the hand-off views built equal to the committed ones) and ``record`` 19 of 19 (every
figure of ``runs/signoff.csv`` repeated), so run 29 repeated run 28's figures. ``make checks`` passed all five
checks. ``signoff run signoff/precoder_node.toml --release`` on run 29's build, with the clone at 6ef5f75
(README lines only after aed40eb), gave::

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

in 840 s (the slowest check, ``mutants``). Its figures: setup slack 26.5 ps, hold slack 3.3 ps, power
95.671 mW, cell area 8,996.2 um2, 50,980 timed endpoints, 14 exceptions over 388 endpoints.

Run 30: power probes on the release's database
----------------------------------------------

Two probes of what the flow could still take from the power, on run 29's final database, its SS SPEF and
the workload SAIF of its ``make handoff`` (TT). Neither changes the flow.

By flavour (``scripts/power_groups.tcl``, which now also splits each group by threshold-voltage flavour;
mW, cells in brackets): other logic SLVT 1.844 (18,608), LVT 1.851 (18,456), RVT 6.597 (95,433, taps,
fillers and decap cells included); clock tree SLVT 5.058 (1,320); registers RVT 12.481 (12,131), LVT 0.018
(15); balance cells RVT 0.317 (233), SLVT 0.199 (163). The registers' internal power, 10.656 mW, is their
clock pins'.

Threshold voltage of the other logic (``scripts/vt_swap_probe.tcl``, SWAP_HI = 60, SWAP_LO = 35, on the
database and SPEF of run 29's final stage, SS and FF, scan_enable held low). The SLVT, LVT and RVT cells of
the kit have the same size and pins (their LEF macros differ only in the threshold-voltage layers of the
obstructions), so a swap on the routed database keeps every wire. Of 10,677 SLVT and LVT cells of the other
logic (hold cells included), 10,565 had more than 60 ps of setup slack; all in RVT took setup WNS at SS from
+26.5 to -276.2 ps; the 3,563 whose slack fell to 35 ps or less went back (+25.4 ps); 44 pins were then over
the slew limit (320 ps at SS, the ready and freeze copies' SE pins among them), and 36 cells in their fan-in
went back, leaving none. 6,966 cells stayed in RVT; setup WNS at SS +25.4 ps (-1.1), hold at FF +3.3 ps
(unchanged). Power of the cells beside the macros: 28.838 to 28.543 mW (-0.295: other logic 10.292 to
10.007, registers 12.499 to 12.490 through their lighter clock-to-output loads). Against sign-off's 28.9 mW
this gives about 28.6 mW, still 0.4 mW over the target of 28.2 mW. Only the power was read after the swap;
no extraction, sign-off or layout check was run on that database.

Registers with an enable (``scripts/enable_registers.tcl``, generic synthesis of the RTL): of 12,126
flip-flops, 707 load under an enable of their own ($_DFFE 49, $_SDFFE 546, $_SDFFCE 112); the other 11,419
take every edge of their clock, gated or not, most of them the product and update lanes' pipeline registers, and the
RTL's 119 clock gates already stop the stores. At 0.88 uW a register's clock pin (10.656 mW over 12,131),
gating all 707 in synthesis could save at most 0.62 mW, and less by the gates' own power and the time their
enables are high; it would also change the clock tree's gated branches, the scan insertion and the
equivalence of synthesis, so it was not tried.

The two together bound what the flow can still take at under 0.92 mW, which would reach the target only if
the 707 registers' enables were low nearly all the time, so the power target stays missed: the remaining power is the clock pin
power of 11,419 registers that the frozen RTL clocks every cycle (10.0 mW by the same figure), the tree that
drives them (5.1 mW) and the datapath's switching (5.3 mW).
