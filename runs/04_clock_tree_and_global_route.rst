Scan stitching, clock tree and global route
===========================================

``make route_global`` at commit 2cdead2 took the placed database of run 2 through scan stitching (24 s), the
clock tree with its repair (200 s) and global routing (113 s).

Scan chains
-----------

The clk flip-flops were cut into 16 bands of equal count by height, each chain running west to east and back
so that it starts and ends at the scan pins on the west edge. Chains 0 to 15 hold 751 or 752 flip-flops and
1.1 to 1.5 mm of wire each, and chain 16 (pclk) holds 110. No chain ends on a synchronizer's first stage.
Every link inverts through QN, so chains of odd length invert; ``build/flow/reports/scan_chains.txt`` keeps
the order and the inversion for the shift simulation, which has not been run yet.

Clock tree
----------

The stock tree was built with clock wires estimated on M5, BUFx8 and BUFx12 buffers and clusters of 20 sinks.
It left the branches behind the clock gates up to about 130 ps apart, so the stage adds buffers ahead of the
early gates' clock pins. Clock arrival at the register clock pins at SS:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - clk registers (12,021)
     - 407.6
     - 480.5
     - 534.7
     - 127.2 (84.8 at FF)
   * - clk macros (8)
     - 389.2
     - 424.7
     - 447.7
     - 58.5
   * - pclk registers (110)
     - 137.0
     - 158.5
     - 191.3
     - 54.4

The spread within clk misses the 80 ps limit. Each gated branch is itself spread by 90 to 110 ps, and other
clustering settings gave 98 to 144 ps. SLVT clock buffers gave 88 ps in a trial that is not in the flow.
The trunk that the specification places along the lane zone has not been built.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - WNS FF (ps)
     - Hold FF (ps)
   * - detailed placement, ideal clocks
     - +155.8
     - 0
     - +37.0
     - +305.4
     - +7.7
   * - clock tree and repair
     - +7.4
     - 0
     - +15.0
     - +270.5
     - -12.5
   * - global route, no repair
     - -49.7
     - -64.6
     - -5.6
     - +258.9
     - -47.6

After global route the worst setup paths end on clock gate enables whose clock arrives early:
``clk_reset.second_stage_reg`` to ``ports.egress_gate.gate`` (-49.7 ps) and ``tx_ready_copy[0]_reg`` to
``scaler.sample_gate.gate`` (-14.9 ps). The worst hold paths at FF are scan links, such as ``scan_in[7]`` to a
transmit store write-data register (-47.6 ps). Hold repair put 9,819 buffers in at the tree, most of them on
scan links, which took the design from about 53,700 to 65,000 cells. Repair after global route made hold
worse (-87 ps) and was taken out.

Global routing used 23.1% of the resources (M2 47%, M4 39%) with no overflow and 554,146 um of wire.
``check_antennas`` reports nothing, but the ASAP7 technology LEF has no antenna rules, so it judged nothing.

Next
----

The skew is the cause to fix before detailed routing: a trunk with the tree balanced below it, SLVT clock
buffers, and the macros' clock pins on the register tree. Hold repair must follow the final placement, and
the scan links need their hold margin from the tree rather than from thousands of buffers.
