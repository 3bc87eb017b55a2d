Clock skew within clk
=====================

Run 3 left 127.2 ps of spread over the 12,021 clk register clock pins at SS, against the 80 ps limit. Tracing
the arrivals per gated branch showed that the spread came mostly from leaves at the ends of long wires inside
each branch, not only from one gate against another. In the free register tree (787 sinks) arrivals ran from
417 to 556 ps, the late leaf hanging about 145 um from its parent through a repeater added on that branch
alone. Behind ``ports.egress_gate`` both extremes shared one level-1 buffer, the late leaf driving 20.8 fF of
wire against 3.1 fF on the early one.

The clock-tree stage at commit 9b76d2e therefore builds the tree with SLVT buffers and root (98 ps before
balancing, against 129 ps with the LVT ones), then puts delay buffers ahead of every early leaf buffer, sized
from the mean arrival of its registers, in two passes (1,254 buffers). Hold is repaired after the detailed
placement and legalized again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3, 2cdead2
     - Run 5, 9b76d2e
   * - spread over clk register clock pins, SS / FF (ps)
     - 127.2 / 84.8
     - 44.2 / 45.8
   * - after the tree: WNS SS, TNS SS, hold SS (ps)
     - +7.4, 0, +15.0
     - +0.3, 0, +12.7
   * - after the tree: WNS FF, hold FF (ps)
     - +270.5, -12.5
     - +285.7, +1.3
   * - hold buffers
     - 9,819
     - 8,885
   * - after global route: WNS SS, TNS SS, hold SS (ps)
     - -49.7, -64.6, -5.6
     - -19.4, -74.8, -12.0
   * - after global route: WNS FF, hold FF (ps)
     - +258.9, -47.6
     - +256.7, -61.5
   * - global route wire (um), usage, overflow
     - 554,146, 23.1%, 0
     - 564,607, 23.4%, 0

Two trials that hung the macros' clock pins on the register tree were stopped: on the nearest leaf, hold at the
macro inputs started at -170 ps and repair ran out of buffers (RSZ-0060 after 11,656); one level up, two nets
of the free tree were overloaded and hold started at -356 ps. The macros stay on the tool's own tree, arriving
351 to 435 ps at SS, up to 95 ps ahead of the earliest register.

Still open: setup after global route fails on clock-gate enables (``clk_reset.second_stage_reg`` to
``ports.egress_gate.gate`` at -19.4 ps), because each gate's clock arrives ahead of its registers by its branch
delay, which leaf balancing widened. Hold after global route fails at FF on ``scan_in`` ports (-61.5 ps) and
scan links (-40.7 ps), and the global-route stage has no repair yet. The trunk along the lane zone is not
built, and the spread within pclk is 52 ps. The SLVT share after the tree has not been measured.
