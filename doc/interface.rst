Precoder node interface
=======================

This is what is seen at the ports and registers of ``precoder_node``, given fully enough to verify the
block from. Number formats, the arithmetic and the register map are in the specification.

Ports
-----

Budgets in ``func`` count from the mean clock arrival at the registers. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. In ``shift`` every port has 40% of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - west
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - 
     - 
   * - west
     - ``ring_in_valid``, ``ring_in_first``, ``ring_in_sweep``
     - in
     - 1, 1, 1
     - ``clk``
     - 400 ps
   * - west
     - ``ring_in_group``, ``ring_in_index``, ``ring_in_data``
     - in
     - 5, 8, 128
     - ``clk``
     - 400 ps
   * - west
     - ``ring_in_ready``
     - out
     - 1
     - ``clk``
     - 450 ps
   * - west
     - ``channel_valid``, ``channel_data``
     - in
     - 1, 64
     - ``clk``
     - 450 ps
   * - west
     - ``channel_ready``
     - out
     - 1
     - ``clk``
     - 450 ps
   * - west
     - ``pclk``, ``presetn``
     - in
     - 1, 1
     - 
     - 
   * - west
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - 4 ns
   * - west
     - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - 4 ns
   * - west
     - ``scan_enable``, ``scan_in``
     - in
     - 1, 17
     - ``clk``, bit 16 ``pclk``
     - 40% of the period
   * - west
     - ``scan_out``
     - out
     - 17
     - ``clk``, bit 16 ``pclk``
     - 40% of the period
   * - east
     - ``ring_out_valid``, ``ring_out_first``, ``ring_out_sweep``
     - out
     - 1, 1, 1
     - ``clk``
     - 400 ps
   * - east
     - ``ring_out_group``, ``ring_out_index``, ``ring_out_data``
     - out
     - 5, 8, 128
     - ``clk``
     - 400 ps
   * - east
     - ``ring_out_ready``
     - in
     - 1
     - ``clk``
     - 450 ps
   * - east
     - ``tx_valid``, ``tx_first``, ``tx_index``, ``tx_data``
     - out
     - 1, 1, 8, 128
     - ``clk``
     - 400 ps
   * - east
     - ``tx_ready``
     - in
     - 1
     - ``clk``
     - 450 ps

``tx_index`` carries the vector's index on both transmit beats, so that the IFFT can place each vector by
its subcarrier and detect a lost one. The ring head issues indices in subcarrier order.

Ring and transmit flow control
------------------------------

A beat is transferred at every rising edge of ``clk`` at which its valid is high. Ready is advice to the
sender, not a qualifier. Each receiver drives ready from a register, and each sender registers the ready
that it receives. A sender may therefore send up to two beats after the edge at which the receiver lowered
ready, and every receiver takes them (two beats of skid).

Ring in
~~~~~~~

A vector is three beats, users 4b to 4b + 3 in beat ``b``, user 4b + k in bits 32k + 31 to 32k of
``ring_in_data`` (I in the low 16 bits). ``ring_in_first`` marks beat 0. The sideband (``first``,
``sweep``, ``group``, ``index``) comes with every beat, and the node takes it from beat 0.
``ring_in_sweep`` is 0 for a first sweep and 1 for a second.

Framing restarts at every beat with ``ring_in_first`` high. A vector is stored only after its third beat.
These beats are discarded, each one counted in ``DISCARD_COUNT``:

* the beats of a vector in progress when a beat with ``ring_in_first`` high arrives before its third beat,
* a beat with ``ring_in_first`` low and no vector in progress (after a third beat, say, or after a reset),
* all three beats of a vector whose first beat finds all 64 buffer places taken, even if a place frees
  before its third beat.

``ring_in_ready`` is high in the cycle after edge k if at most 61 places were taken by the beats up to edge
k − 2, counting a vector in progress as taken, and low otherwise and throughout the ``clk`` domain's reset. A
sender that obeys it with two beats of skid fills at most 63 places and never loses a vector. Beats are ignored, and not counted, while the ``clk`` domain is
in reset. The first beat accepted after a reset is one at the first edge after the synchronized reset ends.

Ring out
~~~~~~~~

The node sends the three beats of each finished sweep with the layout of ring in and the vector's sideband
unchanged (``ring_out_sweep`` is the sweep bit received). With ``ring_out_ready`` and ``tx_ready`` high the
three beats go out on consecutive cycles. ``ring_out_valid`` is high exactly in the cycles in which the
pipeline advances with a beat in the port register, so a beat is never repeated, and a beat follows an edge
at which the node sampled ``ring_out_ready`` or ``tx_ready`` low only if it was sampled high at the edge
before. Vectors leave in the order in which they were stored.

Transmit out
~~~~~~~~~~~~

After a second sweep the node sends two beats, antennas 0 to 3 and then 4 to 7, antenna 4b + k in bits
32k + 31 to 32k of ``tx_data`` (I in the low 16 bits). ``tx_first`` marks beat 0 and ``tx_index`` carries
the vector's index on both. The same advance term gates ``tx_valid``. Transmit vectors leave in the order in
which the second sweeps were stored. The order between a vector's ring-out beats and its transmit beats is
free.

Both readies stall the whole compute path, so a low ``tx_ready`` also holds ring out and the other way round.

Channel load
------------

A word moves at every rising edge of ``clk`` at which ``channel_valid`` and ``channel_ready`` are both high.
``channel_ready`` comes from a register and is high only during an armed load, after the sweeps ahead of it
have finished (see the specification). Words are written in linear order from word 32 x first group. The
readies do not hold the load. ``channel_ready`` stays high from its rise to the last word, whatever the
readies, unless a reset of the ``clk`` domain ends the load. ``channel_valid`` outside a load is ignored.

APB
---

APB4 without ``pprot`` or ``pstrb``: every write is a whole 32-bit word. ``pready`` is high in the access
phase of every transfer, so there are no wait states, and low while the ``pclk`` domain is in reset, so a
transfer started then waits until the reset has ended. ``prdata`` is valid in the access phase of a read and
zero otherwise. ``pslverr`` is valid in the access phase.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``LOAD_CONFIG`` written during a load
     - accepted; the running load keeps the fields taken when it was armed, and the new ones serve the next
       load
   * - ``LOAD_START`` written while ``load_busy`` is set
     - refused with ``pslverr``; the running load goes on
   * - ``LOAD_START`` with a count of 0 or first group plus count over 24
     - refused with ``pslverr``
   * - ``LOAD_START`` while ``STATUS.compute_reset`` is set
     - refused with ``pslverr``
   * - load armed while vectors are in the buffer or in slots
     - a vector whose third beat is taken at or before the second ``clk`` edge after the ``pclk`` edge that
       completes ``LOAD_START`` is swept with the old columns, one taken from the fourth edge on with the
       new, and one at the third edge with either
   * - ``channel_valid`` high outside a load, or during a reset of the ``clk`` domain
     - ignored
   * - ring-in beat during a reset of the ``clk`` domain
     - ignored, not counted
   * - ring-in beat at the first edge after that reset ends
     - accepted
   * - partial vector (one or two beats, then a beat with ``first`` high)
     - its beats discarded and counted; the new vector starts
   * - stray beat with ``first`` low and no vector in progress
     - discarded and counted
   * - vector arriving with all 64 places taken
     - its three beats discarded and counted
   * - group 24 to 31
     - swept with the columns of group 0 to 7
   * - first sweep to a row whose valid bit is set (a reused index)
     - row overwritten, ``OVERWRITE_COUNT`` incremented
   * - second sweep to an empty row (after a reset of the ``clk`` domain, say)
     - swept from zero samples, ``EMPTY_COUNT`` incremented, valid bit stays clear
   * - second sweep whose third beat does not come at a later ``clk`` edge than the first sweep's third
       ring-out beat
     - reads the row as it stands when it takes its slot; the outcome is not defined beyond that
   * - second sweep of an index whose first sweep was discarded
     - as an empty row
   * - readies low throughout a reset of the ``clk`` domain
     - the reset still clears every register, because the clock gates are forced open in reset
   * - reset of the ``clk`` domain during a load
     - the load ends; a word taken at least two ``clk`` cycles before ``rst_n`` falls is written, a later one
       may be lost, and software loads again; ``load_busy`` falls once the ``pclk`` side sees the reset
   * - reset of the ``pclk`` domain after an accepted ``LOAD_START``, before or during the load
     - the request is kept and taken, the load runs to its end, and ``load_busy`` stays set until it has,
       with no gap after the reset, because the acknowledge is held for the whole load and its synchronizer
       has no reset
   * - APB read of a counter while it changes
     - returns the last complete copy, at most 12 ``pclk`` cycles plus 8 ``clk`` cycles old (128 ns in
       ``func``), or older by the length of a ``pclk`` reset for the first copy after it; all four
       counters come from one copy
   * - ``clk`` at any period against ``pclk``, slower than ``pclk`` included
     - every crossing behaves as above; a load request, its acknowledge and a counter copy take longer in
       ``pclk`` cycles, within the bounds of the specification's crossings section
   * - ``LOAD_START`` in the first ``pclk`` cycles after ``presetn`` rises, while a load still runs
     - refused with ``pslverr``, because ``load_busy`` is still set
   * - APB access in the first ``pclk`` cycle after ``presetn`` rises
     - waits until the synchronized reset ends (two to three cycles), then completes normally

Scan
----

With ``scan_enable`` high every clock gate is open and every macro enable is off, so shifting never writes
a macro. Chains are stitched by the flow, 16 in ``clk`` and one in ``pclk``, and may invert. In ``func``
``scan_enable`` must be low.
