Release 1.2: runs 31 and 32
===========================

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

Open
----

* Each spare tie net has its tie cell's name, so the written netlist cannot be read. The net needs a name of
  its own.

* The held-net route does not converge in the west port band. The patch cells stand in free sites under
  the band's dense M2 and M3 wiring; placing them away from held wires, as the spares now are, is the next
  trial.
* No ECO sign-off has run (``equiv``, ``frozen``, timing, layout, record). The ``[frozen]`` table has no
  exceptions yet, and the ECO's hand-off views are not built or committed.
* Release 1.2's ``make signoff`` from a fresh clone has not run.
