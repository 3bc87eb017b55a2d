Verification
============

The reference model in ``model/`` computes every output of the node bit for bit from a scenario, and writes
the stimulus and the expected outputs of each bench run into ``tests/cases/``. The self-checking bench in
``tb/`` drives the ports of ``precoder_node`` from those files and compares what comes out, beat by beat.
Sign-off runs the bench on the RTL, on the synthesized netlist and on the final netlist.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` written by ``make cases`` (``model/make_cases.py``). All files
are read with ``$readmemh``: one item a line, in hexadecimal.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Content
   * - ``channel.hex``
     - 16 digits
     - the channel store image loaded before traffic, linear word ``W`` on line ``W`` (768 lines)
   * - ``reload.hex``
     - 16 digits
     - the words of the load that an event arms, in load order (cases with a load only)
   * - ``ring_in.hex``
     - 40 digits
     - the input script, one item a line (below)
   * - ``ring_out.hex``
     - 40 digits
     - the expected ring-out beats, in order, in the layout of ``ring_in.hex`` with ``kind`` as the segment
   * - ``tx_out.hex``
     - 40 digits
     - the expected transmit beats, in order: segment, ``tx_first`` and ``tx_index`` in the fields of
       ``kind``, ``first`` and ``index``, ``tx_data`` in ``data``
   * - ``counters.hex``
     - 8 digits
     - ``DISCARD_COUNT``, ``OVERWRITE_COUNT``, ``EMPTY_COUNT`` and ``TX_COUNT`` at the end of the case

A 160-bit item of ``ring_in.hex`` has these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 159 to 156
     - ``kind``: 0 beat, 1 arm the load in ``reload.hex``, 2 reset of the ``clk`` domain, 3 reset of the
       ``pclk`` domain, 4 wait until every expected output of the items before it has been seen,
       15 end of the script
   * - 155 to 152
     - ``first``
   * - 151 to 148
     - ``sweep``
   * - 147 to 140
     - ``group`` (the low five bits go to the port)
   * - 139 to 132
     - ``index``
   * - 131 to 128
     - zero
   * - 127 to 0
     - ``data``; for kind 1, bits 4 to 0 are the first group and bits 12 to 8 the count

Expected outputs are split into segments by the resets of the ``clk`` domain in the script, numbered from
0. Vectors in flight at such a reset are lost, so the outputs seen in a segment before its reset must be a
prefix of that segment's list, and the outputs after it must equal the next segment's list exactly. A
second sweep after such a reset finds an empty row, which the model predicts because the valid bits are
cleared.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Covers
   * - ``test=workload``
     - sustained load with readies high, 320 vectors through the transmit store (two sweeps each, indices
       reused); prints ``FIGURE vector_cycles`` and ``FIGURE loaded_sweep_cycles``; gives the activity for
       power
     - throughput, R7, R8
   * - ``test=idle_sweep``
     - one first sweep into an idle node; prints ``FIGURE sweep_cycles``
     - sweep limit
   * - ``test=random_ready``
     - the workload with both readies random every cycle; bit-exact, no vector lost or repeated
     - R1, R2
   * - ``test=ring_ready``, ``test=tx_ready``
     - the workload with one ready random and the other high
     - R1
   * - ``test=load_mid``
     - a channel load armed with vectors in the buffer and in slots, readies random; the boundary between
       old and new columns at the arm
     - R3, load split
   * - ``test=partial``
     - one- and two-beat partial vectors, stray beats, groups 24 to 31, and a vector into a full buffer
     - R4
   * - ``test=clk_reset``
     - a ``clk`` reset alone in mid-traffic with both readies low throughout, then second sweeps to empty
       rows, a reused index and a beat at the first edge after the reset
     - R5, reset through closed clock gates
   * - ``test=pclk_reset``
     - a ``pclk`` reset alone in mid-traffic and during a load, with an APB access in the first cycle after
     - resets
   * - ``test=resets``
     - both resets at their minimum lengths together from a random start, and a reset in each cycle of a
       load request and of a counter transfer
     - resets, crossings
   * - ``test=apb``
     - every register, refused loads and unmapped addresses
     - register map
   * - ``test=extremes``
     - saturation of steps, samples and residuals, ties in every rounding, extreme exponents
     - arithmetic

The bench also checks on every cycle that no valid follows an edge at which the node's sampled ready was low
without a high sample at the edge before, and that ``ring_in_ready`` is low during reset. A watchdog ends
every run that stops making progress.
