Integration notes
=================

``precoder_node`` is placed eight times in a row, each instance abutting its siblings on the long north and
south edges, which carry no pins. Ring in, channel load, APB, clocks, resets and scan enter on the west edge,
and ring out, transmit out and both readies leave on the east edge, so the ring passes from one instance's
east edge to the next one's west edge. The order of the pins on each edge is the one in
``flow/pin_order.tcl``.

Signals use M1 to M7. M8 and M9 belong to the chip grid, which feeds the block's M7 supply straps where its M8
straps cross them.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other, and ``clk`` must run at least
three times as fast as ``pclk``. ``rst_n`` must be held low for at least 64 ``clk`` cycles and ``presetn`` for
at least 4 ``pclk`` cycles. Either may be applied alone.

Ring neighbours
---------------

Each neighbour drives its ready from a register and registers the ready that it receives, and must take up to
two beats after it lowers its own ready. Transmit vectors carry their index (``tx_index``), so the IFFT can
place each one by its subcarrier and see a lost vector.

Register access sequences
-------------------------

Arming a load
~~~~~~~~~~~~~

``LOAD_CONFIG`` is written with the first group and the group count, and any value is then written to
``LOAD_START``. An accepted start completes without ``pslverr`` and sets ``STATUS.load_busy`` at once. The
bit stays set until the node has drained the sweeps ahead of the load, taken every word and released the
pipeline, so software polls ``STATUS`` until it reads 0 and then feeds the words on the channel load port. A
start answered with ``pslverr`` has armed nothing. ``LOAD_CONFIG`` can be rewritten during a load and serves
the next one.

Reading counters
~~~~~~~~~~~~~~~~

Each read returns the latest copy of the four counters, which is at most 200 ns old. All four come from one
copy, but reads in successive transfers can come from successive copies.

Around resets
~~~~~~~~~~~~~

After ``presetn`` rises, a transfer waits on ``pready`` for two to three ``pclk`` cycles, and every register
reads its reset value. While ``STATUS.compute_reset`` is set, the counters read zero, a pending load request
is dropped and ``LOAD_START`` is refused. A load that the ``clk`` domain had already taken before a reset of
the ``pclk`` domain runs to its end, and ``load_busy`` stays set until it has.

Hand-off
--------

The hand-off views are made from the routed database by ``flow/handoff.tcl`` and then by
``flow/handoff_model.tcl``, which runs once for each corner. They are placed in ``build/flow/handoff`` and
checked by ``scripts/check_handoff.py``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - layout
     - ``precoder_node.gds``
     - copied from the flow's final GDS
   * - abstract
     - ``precoder_node.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``precoder_node.v``
     - ``write_verilog``, with tap, decap and filler cells left out
   * - parasitics
     - ``precoder_node_SS.spef``, ``precoder_node_FF.spef``
     - OpenRCX with the platform's extraction rules
   * - timing models
     - ``precoder_node_SS.lib``, ``precoder_node_FF.lib``
     - ``write_timing_model``, in a session of its own for each corner
   * - constraints
     - ``precoder_node.sdc``
     - ``write_sdc`` of the ``func`` constraints as signed off
   * - model constraints
     - ``precoder_node_SS.model.sdc``, ``precoder_node_FF.model.sdc``
     - ``write_sdc`` in each model's session

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Supply
     - Temperature
   * - SS
     - ASAP7 SS NLDM, LVT, RVT and SLVT
     - 0.63 V
     - 100 C
   * - FF
     - ASAP7 FF NLDM, LVT, RVT and SLVT
     - 0.77 V
     - 0 C

The kit has one set of extraction rules, so both SPEF files contain the same parasitics. The three macros
have a typical view only (0.7 V, 25 C), which serves both corners with a cell derate of 0.90 early and 1.10
late. Every figure that rests on a macro's timing is therefore an estimate.

Abstract
~~~~~~~~

Signal pins are on M4 and M6 at the west and east edges. ``VDD`` and ``VSS`` are pins on the block's M7
straps, 0.544 um wide at a pitch of 10.8 um, where the chip grid's M8 straps connect. Each layer from M1 to
M7 is obstructed over the whole core, pin layers included, so the top routes nothing over the block below M8.
A solid obstruction was chosen over an abstract of the block's own shapes, which would leave gaps for the
top's router without the spacing context of the wires around them.

Timing models
~~~~~~~~~~~~~

Each model is written with its own corner loaded alone, because with both corners loaded the FF model takes
the SS clock-to-output and hides hold misses at the top. The models are made from the ``func`` constraints
with three changes:

* The inputs have no driving cell, because ``write_timing_model`` counts it into every arc, the clock
  insertion included.
* The clocks have no uncertainty, which the top adds for its own clocks.
* ``scan_enable`` is left free, so that the scan paths keep their arcs.

The on-chip variation derates of the ``func`` constraints (5% on every cell and net, 10% on the macros)
are kept inside the models, so the top must not derate the block's cell again.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs
   * - ``clk``, ``pclk``
     - minimum and maximum clock tree path (insertion delay)
   * - every other input that reaches a cell
     - setup and hold to its clock
   * - ``rst_n``, ``presetn``
     - setup only, since their hold check is false
   * - every output
     - clock to output
   * - ``prdata``, ``pslverr``
     - also combinational from ``psel``, ``penable``, ``pwrite`` and ``paddr``
   * - ``paddr[1:0]``, ``pwdata[7:5]``, ``pwdata[31:13]``
     - none, since they reach no cell
   * - ``VDD``, ``VSS``
     - none, written as plain input pins

The arcs of ``scan_enable`` are single-cycle. The top must give it the block's own exceptions, a multicycle
of 10 for setup and 9 for hold to ``clk`` and a false path to ``pclk``.

Constraints
~~~~~~~~~~~

``precoder_node.sdc`` holds the ``func`` mode as signed off, with its clocks, uncertainty, driving cell and
load, derates, port budgets and exceptions. Each port budget counts from a register whose clock arrives near
the mean of its clock and names that register's clock pin as its reference pin, so the budgets apply with the
netlist and SPEF rather than with the timing models. The ``shift`` mode is not written as a view.

Open items
~~~~~~~~~~

The current map for IR analysis at the top is not yet among the views. The block's own IR analysis at
sign-off gives the current of each segment and pin of ``VDD`` and ``VSS``, with the macros' power taken
from their estimates in the specification. When the source database has no detailed routing,
``flow/handoff.tcl`` writes no SPEF, the models rest on global-route estimates, and the check fails.
