Release 1.1: hold-cell, area and power recovery
===============================================

Measured on release 1.0's flow (run 20)
---------------------------------------

Run 20 is release 1.0.1, whose design and figures are release 1.0's (run 18). The figures below come from
its final database with the project's scripts ``scripts/hold_cells.tcl`` and ``scripts/power_groups.tcl``
(commit of this record), run by hand on that build.

Hold cells by stage and class of endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold cell is an instance that the resizer's hold repair named ``hold<N>``; its stage is the first
checkpoint that holds it, and its class is that of the endpoint of the worst hold path through its output
over both corners, on the final SPEF with the flow's constraints (``scan_enable`` free, so that scan and
functional paths are both seen).

.. list-table::
   :header-rows: 1

   * - Stage
     - Macro input
     - Scan input
     - Functional D
     - Total
   * - placement repair (``8_repair``, ideal clocks, 10 ps margin)
     - 689
     - 0
     - 159
     - 848
   * - stitching (``11_stitch``, 10 ps margin)
     - 0
     - 778
     - 974
     - 1,752
   * - global route (10 ps margin)
     - 0
     - 43
     - 191
     - 234
   * - ECO stage (10 ps margin)
     - 0
     - 37
     - 101
     - 138
   * - fixes stage (10 ps margin)
     - 0
     - 24
     - 53
     - 77
   * - hold stage (5 ps margin)
     - 0
     - 0
     - 0
     - 0
   * - all
     - 689
     - 882
     - 1,478
     - 3,049

What each class rests on, over the worst hold path through each cell (ps; skew is the clock arrival of the
capture register or macro clock pin less that of the launch register, at the path's corner):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Worst slack now
     - Mean delay of the hold cells on the path
     - Mean slack without them
     - Skew, mean (range)
   * - macro input
     - 689
     - +56.9
     - 34.3
     - +37.4
     - -61.0 (-73.5 to -45.3)
   * - scan input
     - 882
     - +9.9
     - 24.3
     - -4.9
     - +2.3 (-15.0 to +36.3)
   * - functional D
     - 1,478
     - +9.2
     - 35.8
     - -11.1
     - +28.6 (-9.0 to +149.8)

The macro-input cells rest on nothing: the macros are clocked 45 to 74 ps before the registers that feed
them, and every one of those paths would hold by 37 ps on average without its cells. The scan cells rest on
the 8 ps uncertainty and the margins: the mean path holds by -4.9 ps without them, with 2.3 ps of skew.
The functional cells include paths from macro outputs into registers, whose capture clock comes up to
150 ps after the macro's.

Power by group
~~~~~~~~~~~~~~

At TT on the workload, from run 20's final database, the hand-off SPEF and the workload SAIF of ``make
handoff``; a net's switching power counts to its driver.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - clock trunk
     - 8
     - 0.131
   * - macro clock drivers
     - 8
     - 0.222
   * - clock tree buffers (931 BUFx12, 389 BUFx8, SLVT)
     - 1,320
     - 6.763 (internal 3.612)
   * - clock balance cells
     - 405
     - 0.545
   * - clock gates
     - 140
     - 0.096
   * - registers
     - 12,146
     - 13.036
   * - hold cells
     - 3,049
     - 0.161
   * - slew buffers
     - 10
     - 0.001
   * - other logic (fill, tap and decap cells included)
     - 132,268
     - 10.268
   * - all cells but the macros
     -
     - 31.222
   * - macros, Liberty views
     - 8
     - 30.652
   * - macros, the specification's estimate
     - 8
     - 36.000 (estimate)

The clock network takes 7.8 mW and the registers 13.0 mW of the 31.2; the hold cells, which switch with
slow data, take 0.16 mW. Sign-off gives 98.1 mW for the block, 31.3 mW of it beside the macros' figures.

Register spread between run 14 and run 18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 20 repeats run 18. Its ``clk`` register spread at SS is 38.3 ps on global-route parasitics (379.6 to
417.9 ps), 32.8 ps on the extracted detailed route before the ECO stage (354.0 to 386.9 ps,
``14_eco_clock.txt``) and 44.1 ps on the final design (347.2 to 391.3 ps). The detailed route, which runs
13 to 18 share, therefore holds 32.8 ps; the 11.3 ps more come from the ECO, fixes and hold stages. The
ECO stage removes every signal wire, clock nets included, and routes the block again from a new global
route on the placement that its repair left. Run 14's database came from run 13's ECO stage, which
repaired against a trunk that had lost 1,001 parasitic entries and so placed other cells; its clock nets
were routed again on that placement and ended at 38.3 ps. The 5.8 ps between runs 14 and 18 are thus
the difference between two new routes of the clock nets after the detailed route. The ECO, fixes and
hold stages were not separated further (the fixes stage writes no clock report), and run 13's database
no longer exists.

Margins
~~~~~~~

Worst hold slack at FF along run 20, each stage's own figure: +9.7 ps after global route (repaired with
10 ps), +1.0 ps on the extracted detailed route, -7.8 ps after the ECO stage's repair with 10 ps and its
new route of every net, and +2.8 ps at sign-off after the fixes (10 ps) and hold (5 ps) stages. The
detailed route takes up to 8.7 ps from a global-route repair, and the ECO's new route up to 17.8 ps from
its own. The flow's final extraction and sign-off read the same SPEF.

Trials towards release 1.1 (runs 21 to 24)
------------------------------------------

Each trial ran in a build folder of its own on seven cores beside run 20, to global route. Power is
estimated there on placement parasitics with the SAIF of each checkpoint's own netlist (``make handoff``'s
SAIF script on a netlist written from the checkpoint); on run 20's checkpoint this gives 31.42 mW beside the
macros, against 31.22 mW on its final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (each on top of the one before)
     - Hold cells after stitching, after global route
     - Setup WNS SS, hold WNS FF at global route (ps)
     - Wire (um)
     - Cells but macros (mW, estimate)
   * - 20
     - release 1.0's flow
     - 2,600, 2,834
     - +13.7, +9.7
     - 586,212
     - 31.42
   * - 21
     - no hold repair before the tree; no margin at stitching and global route
     - 887, 966
     - +11.7, 0.0
     - 577,190
     -
   * - 22
     - scan leaves ordered against later capture clocks; HB cells allowed beside the other buffers
     - 834 (stopped at stitching)
     -
     -
     -
   * - 23
     - hold repair with the LVT HB cells alone
     - 468, 515
     - +17.7, 0.0
     - 583,543
     - 31.28
   * - 24
     - clock trees of BUFx4f leaves, BUFx6f levels and BUFx8 roots (were BUFx8 and BUFx12)
     - 512, 645
     - +16.3, 0.0
     - 581,853
     - 29.65

Before its repair, stitching now reports hold by class on the built tree (``11_stitch_hold_classes.txt``).
In run 21: no macro input and no scan link inside a leaf below +10 ps; the 17 first cells of the chains
below 0 (``scan_in`` is launched at the clock mean); 226 of 1,028 links between leaves below 0; 258
functional D pins below 0. Counted by skew over all links at FF, 142 of 276 links below 0 had a capture
clock more than 2 ps after the launch clock, a case of only 281 of the 12,129 links (the two counts of
failing links differ by 50; the cause was not traced). The leaf order of run 22 brought the failing links
between leaves to 175, and the links with more than 2 ps of later capture from 281 to 137.

In run 22 the resizer, offered the HB cells beside the other buffers, still took BUFx2 for every hold
cell. Offered the LVT HB cells alone (a probe on run 21's stitched database, then run 23), it mended 533
endpoints with 528 HB4xp67, about one cell an endpoint against 1.8 BUFx2.

In run 24 the clock tree's own power fell from 6.88 to 5.19 mW (internal 3.68 to 2.02 mW) for 39.1 ps of
register spread on global-route parasitics (35.4 in run 23, 38.3 in run 20) and a worst register clock pin
slew at TT on placement estimates of 51.6 ps (48.1 ps for run 20's checkpoint; limit 60 ps).

A probe of ``repair_timing -recover_power 100 -setup_margin 15`` on run 24's global-route database resized
3,940 cells and saved 0.13 mW, and took setup WNS at SS on placement estimates from +6.3 to +3.2 ps. It was
not taken into the flow.

Run 24 routed, run 25
---------------------

Run 24's database went on through the detailed route, the ECO, fixes and hold stages and the final stage
(commit 5cf6210, the HB cells also in the routed stages' hold repair), after run 20's last detailed route,
since two cannot run at once. Its fixes stage failed once after its detailed route, because its script was
edited while it ran; it was run again from the same ECO database with the script of 5cf6210. Figures are the
flow's own (final stage timing on the flow's extraction, and the database); ``make handoff`` and sign-off
were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (release 1.0 flow)
     - Run 25
   * - hold WNS at FF: global route, detailed route, after the ECO stage, final (ps)
     - +9.7, +1.0, -7.8, +2.8 (sign-off)
     - 0.0, -3.3, +1.8, +7.4
   * - setup WNS at SS: detailed route, after the ECO stage, after the fixes stage, final (ps)
     - +22.1, +17.7, -, +9.9 (sign-off)
     - +50.7, -14.3, -17.8, -11.6 (TNS -15.1)
   * - hold cells: after global route, ECO stage, fixes stage, hold stage
     - 2,834, 2,972, 3,049, 3,049
     - 645, 1,512, 1,611, 1,611
   * - cells (no tap, fill or decap cells), cell area (um2)
     - 57,523, 9,239.8
     - 56,074, 9,097.9
   * - slew buffers of the hold stage
     - 10
     - 4

The hold count rose by 864 in the ECO stage: with no margin before routing, thousands of endpoints reach the
detailed route a little above 0, and the ECO stage's 10 ps margin, which the 17.8 ps move of its new route
justifies for the worst endpoint, then falls on all of them. The setup miss comes from the same stage: it
put an HB4xp67 (``hold37216``) behind ``channel_valid``, which at SS takes 159 ps with a 221 ps slew into the
port's input buffer, and no setup repair follows; the worst path is ``channel_valid`` to
``channels.accepted[9]_reg``, -14.3 ps after the ECO stage. The HB cells therefore stay in the stages before
routing, which a setup repair and a new route follow, and the routed stages repair hold with BUFx2 again;
that change is committed after this run and has not been run. What the hold count needs next is a margin
before routing that keeps most endpoints clear of the ECO stage's margin, sized from the measured move of
the detailed route (8.7 ps at the worst endpoint in run 20), and a count of the ECO stage's cells by the
slack they start from, which was not made here.
