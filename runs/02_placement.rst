Placement at 1.0 GHz
====================

``make place`` at commit daba87b (RTL of 0555c43) took the three-lane design from synthesis to detailed
placement in 6 minutes on 8 threads, most of it in global placement (171 s).

Floorplan
---------

The cell area after the scan flip-flop swap is 8,643 um^2, and with the 5,758 um^2 of macros the 52% outline
gives a core of 311.85 x 89.10 um (330 rows), so the transmit macros (84 um) fit and no height had to be
added. The floorplan stage reports::

   cells 8643.3 um2, macros 5758.4 um2, core 311.85 x 89.10 um (330 rows), utilization 51.8%

The layout picture (``runs/placed.png``) shows the transmit macros at both ends, the residual buffer against
the north edge and two channel macros against the south edge of the west macro zone with the hatched
keep-out between them, and the third channel macro against the north edge at the east end of the lane zone.

Timing
------

``func`` at SS and FF with ideal clocks, from ``build/flow/reports/9_place_timing.txt``::

   func slow  setup WNS    155.8 ps  TNS        0.0 ps  hold WNS     37.0 ps
   func fast  setup WNS    305.4 ps  TNS        0.0 ps  hold WNS      7.7 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold WNS SS / FF (ps)
   * - global placement
     - +156.2
     - 0
     - +11.9 / -16.4
   * - detailed placement, after repair
     - +155.8
     - 0
     - +37.0 / +7.7

The worst setup path is the transmit port path (``ports.tx_first_reg`` to ``tx_first``), whose 400 ps output
budget leaves 155.8 ps. The worst internal path is the stall: ``ring_ready_copy[0]_reg`` to
``buffer.head_sideband[2]_reg`` at +180.2 ps, through the advance term (an AND3 and two buffers) and the
head-select logic of the residual buffer. The stall has no exception, as the specification requires. The
worst hold path at FF is a write-data input of a residual buffer macro (+7.7 ps).

Global routing estimated at this stage used 18.9% of the resources with no overflow (M2 35%, M4 31%).

Open
----

* The clock is ideal. The tree, its skew (80 ps limit) and post-tree repair come next, so the +155.8 ps is
  the margin that the tree's insertion and skew may take.
* The three lanes interleave along the strip. The macros, keep-out and pins follow the zones, but no region
  guides the cells of each lane west to east.
* Scan flip-flops are swapped but the chains are not stitched.
* Figures rest on the macros' typical-only timing views, derated by 10%, and are estimates.
