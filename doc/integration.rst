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

The hand-off views (GDS, LEF abstract, SS and FF Liberty, netlist, SPEF and SDC) are not built yet, because the
flow ends at detailed placement.
