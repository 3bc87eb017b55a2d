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
     - the words of every load that the script arms, one load after another in script order and each in
       load order (cases with a load only)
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
     - ``data``; for kind 1, bits 4 to 0 are the first group and bits 12 to 8 the count, and for kind 4,
       bit 0 asks for a held ``ring_out_ready`` (below)

Expected outputs are split into segments by the resets of the ``clk`` domain in the script, numbered from
0. Vectors in flight at such a reset are lost, so the outputs seen in a segment before its reset must be a
prefix of that segment's list, and the outputs after it must equal the next segment's list exactly. A
second sweep after such a reset finds an empty row, which the model predicts because the valid bits are
cleared.

The segment field has four bits, so a case contains at most 15 resets of the ``clk`` domain. Every file
begins with a comment line that names its generator, and the generator writes the same files on every run
because its seeds are fixed.

Each bench run below has a folder of its own name. The three ready runs use the pattern of ``workload``
(blocks of 32 first sweeps, each followed by the second sweeps of the same indices). ``random_ready`` is
generated with the seed of ``workload`` and so holds the same vectors, while ``ring_ready`` and ``tx_ready``
have seeds of their own.
Channel coefficients are random codes of about half range, with inverse norms encoded for a relaxation
factor of 1.0 or 0.7, and first-sweep residuals have about a quarter of full range. A second sweep carries
the output of its first sweep after the sweeps of seven other nodes with random channels, or random values
where that output does not exist and in ``extremes``. A second sweep is placed at least eight vectors after
the first sweep of its index, so the row that it reads is defined.

The model applies a load in full at its kind 1 item. Every vector whose third beat comes before that item
is swept with the old columns, and every later one with the new. The bench must therefore arm the load
while ring in is idle and send the next beat only after the request has reached the ``clk`` domain. A reset
item after a kind 1 item must not cut that load short, unless the reload writes the words already held, as
it does in ``resets`` and ``apb``. A kind 1 item with a count of 0 or a first group plus count over 24 is a
start that the node must refuse, and it takes no words.

After a kind 4 item with bit 0 of ``data`` set, and once its wait is over, the bench holds
``ring_out_ready`` low and sends beats without regard to ``ring_in_ready`` until the next kind 4 item,
which raises ``ring_out_ready`` before it waits. The first beat follows the fall of ``ring_out_ready`` by at
least four cycles, so no vector leaves the buffer in that time. The first 64 vectors are stored and every
later one is discarded, which is how ``partial`` fills the buffer.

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
     - the vectors of the workload with both readies random every cycle; bit-exact, every vector stored,
       swept out and sent exactly once; prints ``FIGURE random_ready_vector_cycles``
     - R1, R2
   * - ``test=ring_ready``, ``test=tx_ready``
     - the workload with one ready random and the other high
     - R1
   * - ``test=load_mid``
     - a channel load armed with vectors in the buffer and in slots, readies random; the boundary between
       old and new columns at the arm
     - R3, load split
   * - ``test=partial``
     - one- and two-beat partial vectors, stray beats, groups 24 to 31, a vector into a full buffer, then
       stray beats that take ``DISCARD_COUNT`` to 65,535 and four past it
     - R4, counter limit
   * - ``test=clk_reset``
     - ``rst_n`` at its minimum from a random start while ``presetn`` is still low, then a ``clk`` reset
       alone in mid-traffic with both readies low throughout, a stray beat held through it, second sweeps
       to empty rows and a reused index
     - R5, reset through closed clock gates
   * - ``test=pclk_reset``
     - ``presetn`` at its minimum from a random start while ``rst_n`` is still low, then a ``pclk`` reset
       alone in mid-traffic and one during a load, each with a ``LOAD_CONFIG`` write held through it
     - resets
   * - ``test=resets``
     - both resets at their minimum lengths together from a random start, then resets alone and together
       in each cycle of a load request and of a counter transfer (below)
     - resets, crossings
   * - ``test=apb``
     - every register, refused loads and unmapped addresses
     - register map
   * - ``test=extremes``
     - saturation of steps, samples and residuals, ties in every rounding, extreme exponents
     - arithmetic

The bench also checks on every cycle that no valid follows an edge at which the node's sampled ready was low
without a high sample at the edge before, and that ``ring_in_ready`` is low during reset. A watchdog ends
every run that stops making progress. A checker bound into every update lane follows the residual loop in
every bench case, in a run of its own (below).

Bench
-----

The bench ``precoder_node_tb`` holds the node at its default lane count, with ``clk`` at ``+period_ns`` and
``pclk`` at 10 ns, 3.183 ns off the ``clk`` grid. Both resets are low from time zero while the ring-in, channel
and ready inputs take random values, and they are released after the lengths below. The bench then reads
``ID``, loads ``channel.hex`` and plays the script.

.. list-table::
   :header-rows: 1

   * - Runs
     - ``rst_n`` low
     - ``presetn`` low
     - Order of release
   * - ``resets``
     - 64 ``clk`` cycles
     - 4 ``pclk`` cycles
     - both at their minimum, ``presetn`` first
   * - ``clk_reset``
     - 64 ``clk`` cycles
     - 12 ``pclk`` cycles
     - ``rst_n`` at its minimum while ``presetn`` is still low
   * - ``pclk_reset``
     - 200 ``clk`` cycles
     - 4 ``pclk`` cycles
     - ``presetn`` at its minimum while ``rst_n`` is still low
   * - all others
     - 100 ``clk`` cycles
     - 6 ``pclk`` cycles
     - ``presetn`` first

The ring-in sender acts a fifth of a ``clk`` period after each edge. It offers a beat whenever
``ring_in_ready`` is high in the current cycle or was high in one of the two cycles before, so the first
beat goes out in the first cycle in which ready is high and the two beats of skid that the port allows are
used whenever ready falls. In seeded runs a random ready is high in three cycles of four, ``channel_valid``
drops in one cycle of four and ring in pauses in one of eight. A kind 1 item holds ring in idle for 16
``clk`` cycles after ``LOAD_START``.

Every reset that the bench applies holds the ports busy. ``channel_valid`` goes high as the reset starts
and stays high until a load takes a word. A ``clk`` reset holds a ring-in beat on the port from the fall of
``rst_n``. The beat is the next beat of the script after a kind 2 item (across kind 3 items), or a stray
beat in ``resets`` before its script. The first reset of the other runs holds none, because their first beat
must follow the channel load. The bench counts the beat as taken at the third edge after ``rst_n`` rises,
the first edge after the synchronized reset has ended, and the node must agree, or the outputs and the
counters no longer match. ``rst_n`` changes 0.3 of a period after an edge, so the first synchronizer stage
takes it at the next edge and the release comes exactly two edges after the pin.

A kind 2 item holds ``rst_n`` low for 64 cycles (in ``clk_reset`` with both readies low from 4 cycles before
to 8 after). Between 40 and 50 ns into it, when ``STATUS.compute_reset`` is set in every phase of the two
clocks, the bench writes ``LOAD_START`` with a valid ``LOAD_CONFIG`` and expects it refused. A kind 3 item
holds ``presetn`` low for 4 cycles, starts a ``LOAD_CONFIG`` write of a random valid value in the second of
them and holds it in its access phase through the reset, then reads ``LOAD_CONFIG`` back and reads ``ID``.
The first access after power-up, the read of ``ID``, is held through ``presetn`` in the same way in every
run. ``presetn`` also changes a third of a period after an edge, so ``pready`` must rise for exactly the
third ``pclk`` edge after ``presetn`` rises.

========  ===================================================================================================
Check     Rule
========  ===================================================================================================
outputs   each ring-out and transmit beat equals the next of its segment, and none comes beyond it
readies   a valid needs each ready driven high at one of the two edges before the edge it follows
reset     ``ring_in_ready``, ``channel_ready`` and both valids low from the fifth edge of a ``clk`` reset to the
          second edge after it
held      an access held through a ``pclk`` reset completes at the third ``pclk`` edge after ``presetn``
          rises, with ``pready`` low before, and a ``LOAD_START`` written during a ``clk`` reset is refused
load      ``channel_ready`` high only in an armed load and at most two cycles after its last word, no beat out,
          and no word taken beyond the words of the armed load
APB       ``pslverr`` per the register map, ``pready`` high in access phases outside reset, ``prdata`` zero
          outside read access phases, counters equal to ``counters.hex`` at the end
loop      in each update lane, every residual read again for the next antenna returns its update, and that
          read begins at most 18 advancing cycles after the read before it (``tb/run_loop_check.sh``)
watchdog  50,000 ``clk`` cycles with no beat, channel word or APB transfer
========  ===================================================================================================

``apb`` also checks reset values with ``rst_n`` held, ignored address bits, refused writes, seven unmapped
addresses, seven refused starts and a start refused during a load. ``vector_cycles`` and
``random_ready_vector_cycles`` are the mean spacing of transmit beat 0 over the middle half of the vectors,
and the sweep figures count from the edge taking ring-in beat 0 to the edge sending the third ring-out beat.
The sweep figures include up to three cycles of wait for the slot's turn, so they move with the phase in
which the vector arrives.

Reset sweeps
~~~~~~~~~~~~

Before its script, ``resets`` applies the resets below at their minimum lengths, one for each offset. After
each, a one-group load must complete and the counters must read the stray beats sent, including the beat
held through a ``clk`` reset, or zero after a ``clk`` reset. A load request is anchored at the ``LOAD_START``
write, its words and acknowledge at the first or last word. The counter handshake runs without a pause,
once every 60 ``clk`` cycles locked to ``pclk``. Its phase is measured before each reset: a burst of 70 stray
beats makes ``DISCARD_COUNT`` count ``clk`` edges, and a copy read back from inside the burst gives the edge
at which the ``clk`` side took it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Transfer
     - Offsets
     - Cycles reached
   * - ``rst_n``
     - load request
     - 40 to 92 ``clk`` cycles after the ``LOAD_START`` write begins
     - from 5 cycles before the request rises to after its synchronized copy in ``clk`` has fallen, each
       ``clk`` cycle once
   * - ``presetn``
     - load request
     - 0 to 12 ``pclk`` cycles
     - each ``pclk`` cycle from before the request to after the synchronized acknowledge has fallen
   * - ``rst_n``
     - load words and acknowledge
     - 0 to 44 ``clk`` cycles after the last word
     - flush, acknowledge held and falling, and its synchronizer in ``pclk``
   * - ``presetn``
     - load words and acknowledge
     - 0 to 6 ``pclk`` cycles after the first word
     - words, flush and the fall of the acknowledge
   * - ``presetn``
     - counter copy
     - each of the 6 ``pclk`` cycles of the handshake
     - every ``pclk``-side state of request and acknowledge
   * - ``rst_n``
     - counter copy
     - each of the 60 ``clk`` cycles of the handshake
     - each ``clk`` cycle once, from the cycle after the copy is taken
   * - both
     - load request
     - 36 to 92 ``clk`` cycles, as for ``rst_n`` alone
     - each ``clk`` cycle once
   * - both
     - counter copy
     - each of the 60 ``clk`` cycles
     - each ``clk`` cycle once

Each ``rst_n`` reset in the sweeps of the acknowledge and the counter copy also writes the refused
``LOAD_START``, and each ``presetn`` reset started by the main process holds a ``LOAD_CONFIG`` write through
it. The cycles reached were read from a copy of the bench with a probe bound into ``precoder_node`` that
printed the handshake state at the edge at which each synchronized reset took effect. The ``presetn`` sweep
of the words and acknowledge runs with random channel traffic, so its offsets do not reach each ``pclk``
cycle in turn, and the ``presetn`` sweep of the load request covers the same states.

Residual loop
~~~~~~~~~~~~~

``tb/residual_loop_check.sv`` binds ``residual_loop_check`` into every ``update_lane``. Sign-off does not let
its bench reach inside the design, so ``tb/run_loop_check.sh`` builds the bench with the checker in
Verilator and runs every case of the bench, and CI runs it beside sign-off's bench. The checker is not part
of the sign-off bench or of coverage. It counts the cycles in which the lane advances. In each of them it takes the residual
that the lane reads for the inner product (ring place 0), the residual being updated (place
``WRITE_STAGE``) with its new value, and the value that a new vector's user replaces (the last place).
Residuals are followed by value, and a value that two residuals hold at the same time, such as the zeros of
an idle slot, is passed over. For each residual followed, the next read must return its update, the update
must be read or replaced within 18 cycles, and the read must begin at most 18 cycles after the read before
it. The ring still holds values from before a reset for the first 18 cycles after it. At the end each lane
prints the residuals followed and the longest loop seen, which is 16 cycles in every run.

The netlists that gate-level simulation and the mutant runs simulate are flat, so the bind finds no
``update_lane`` there and the check does not run. The RTL assertion in the update lane still checks the
configured stages.

Counter bench
-------------

``tb/counters_tb.sv`` is a bench of ``transmit_store``, ``egress``, ``counter_handshake`` and
``apb_registers`` at 3 lanes, with the clocks of the main bench. It drives 65,540 first sweeps that end on one
row and 65,540 second sweeps that take a row never written, and sets the discard count input to 65,535. All
three counters must read 0xFFFF over APB, and again after three more events. ``TX_COUNT`` cannot wrap in a run
of sensible length, so the bench writes 0xFFFF_FFFC into the counter register of the egress, a hook of this
bench alone. Three transmit vectors must give 0xFFFF_FFFF, one more 0 and two more 2. A ``clk`` reset must
then clear all four. ``DISCARD_COUNT`` itself is driven to its limit at the ports by ``partial``.

``bash tb/run_counters.sh BUILD_DIR`` builds and runs it with Verilator in under 5 s, and exits non-zero
unless the run ends with ``BENCH PASS``. ``RTL_DIR`` selects another copy of the RTL. Sign-off does not run
this bench.

Crossing bench
--------------

``eco/tb/crossings_tb.sv`` checks release 1.2's crossings at the ports of the whole node, against a model of
the APB registers, the load handshake and the counter copy written from the specification's register map,
crossings and resets. It runs once for each ratio of the clocks below, each from its own ``pclk`` phase, and
once more to bring ``DISCARD_COUNT`` to saturation.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ``pclk``
   * - 1.0, 3.0, 9.97, 10.0, 10.03, 25 and 40 ns
     - 10 ns
   * - 1.0 ns
     - 2.5 and 40 ns

Each run makes loads (``LOAD_CONFIG``, ``LOAD_START``, ``STATUS`` polled, 32 words a group fed and counted,
``channel_ready`` falling after the last), refused starts (while ``load_busy``, while ``compute_reset``, a
count of 0, a first group plus count over 24), and 16 rounds of resets of either domain at random points
at or above their minimum lengths, among them resets during a load request before the ``clk`` side answers,
during a load and during a counter copy. ``STATUS``, ``pslverr``, ``prdata``, the number of words taken
and every ``DISCARD_COUNT`` read are checked. A read must equal the model's count at some time within the
age bound, or zero where the specification allows zero. The first copy after a ``pclk`` reset is allowed
until 15 ``pclk`` cycles plus 8 ``clk`` cycles after ``presetn`` rises (``--strict-age`` applies the bound
without the reset's length, and the patched RTL then fails on that held copy, as the specification says
it may).

``bash eco/run_crossings.sh`` builds the bench in Icarus Verilog with the patched RTL, which must pass every
run, and with release 1.1's RTL, which must fail every run but the saturation run with its recorded line,
the first being

    BENCH FAIL clk 9.97 ns pclk 10.00 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000

Any other line, a pass, a time-out or a compile error fails that mode. The recorded miss is the gap in
``load_busy`` after a ``pclk`` reset (review row X3), which shows at every ratio. The count-zero load of
review row X1 comes later in the same step and is not reached, because the bench stops at its first miss.
``bash eco/run_crossings.sh netlist FILE`` runs the bench on a flat netlist with the kit's cell models
(about 18 minutes on four cores), and ``make eco_checks`` runs it on the ECO's final netlist: on run 33's
netlist it passed 10 of 10 (1,163 s), and on run 37's, with both patches, 10 of 10 (1,299 s). The project's other checks on that layout: scan shift (spare
flip-flops with a tied clock left out, and a spare moved onto a clock seen failing), four-state and stall
slack passed; the routed outline check and the layout figures failed there, the first on the floorplan
area properties that the DEF route lost (commit 94e9af5 keeps them) and the second on the 34 spare
flip-flops counted as unclocked sinks (commit 7bc8cb7 leaves them out, and fails with one spare's clock
pin taken off its tie net); both passed when run again by hand on the same layout after those commits.

``bash eco/run_mutants.sh`` applies each of the 16 mutants of ``eco/mutants.txt`` to a copy of the patched
RTL and runs the bench on it. 15 are caught. ``counter_take_level`` (the copy taken in every cycle of the
synchronized request) survives, because the ``clk`` side holds its copy while its request is up, so the
extra takes load the same value. Four mutants are first caught by an unknown ``STATUS`` at power-up.

The bench's own limits: only the number of words of a load is seen, not the words or the first group,
which would need a sweep through the compute path. Only ``DISCARD_COUNT`` moves, so the other three counters
and the consistency of one copy are not checked here. The time allowed for ``load_busy`` to fall after the
last word (16 ``clk`` cycles plus 6 ``pclk`` cycles) is the bench's, since the specification gives none.
Netlist runs have no delays.

Drain bench
-----------

``eco/tb/drain_tb.sv`` checks the channel load's drain at the ports, at ``clk`` 1 ns and ``pclk`` 10 ns.
A load must start once the sweeps ahead of it have finished and their outputs have been sent, whatever the
readies, and must not start while a sweep ahead of it still has a beat to send. The bench allows
``channel_ready`` 3 ``clk`` cycles for the request's crossing after the ``pclk`` edge that completes
``LOAD_START`` and 8 more for the freeze, or 8 cycles after the last output beat where that is later. The
specification gives no bound for the freeze, so the 8 cycles are the bench's.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``power_up``
     - both resets at their minimum lengths, ``ring_out_ready``, ``tx_ready`` or both low from power-up,
       a load of one group armed, its 32 words fed with the readies still low and ``STATUS`` back to 0
   * - ``traffic``
     - one first-sweep and one second-sweep vector into an idle node, the readies sampled low from one or
       two edges before the last output beat E (the load must wait) and from E+1 to E+6 (it must start)
   * - ``first_sweep``, ``second_sweep``
     - the readies sampled low from every edge of the sweep, from the edge that takes the last ring-in beat
       to E, a load armed while they are low and held 64 cycles, then the readies raised: the remaining
       beats must go out before ``channel_ready`` rises
   * - ``idle_sweep``
     - one first-sweep vector at a time into an idle node, beat 0 at each phase of the slot rotation over
       three rotations; prints ``sweep_cycles_min`` and ``sweep_cycles_max`` and fails over 160 cycles

``bash eco/run_drain.sh`` runs the bench on the patched RTL at 3 and 4 lanes, which must pass every run, and
on release 1.1's RTL, which must fail the four drain runs with the recorded lines and pass ``idle_sweep``.
Release 1.1's first miss at 3 lanes is

    BENCH FAIL 3 lanes, pclk +0.183 ns, power-up with ring_out_ready low: channel_ready low 11 clk cycles after LOAD_START completed, with no output due

``bash eco/run_drain.sh netlist FILE`` runs it on a flat netlist at 3 lanes, and ``make eco_checks`` on the
ECO's final netlist, where run 37 passed 5 of 5 (519 s on four cores, idle sweep 144 to 147 cycles). In run 36 (commit fb73af0, 62 s on three cores) the patched RTL passed 10 of 10 and
release 1.1's RTL gave its 8 recorded failures and 2 passes. The idle sweep took 144 to 147 cycles at 3 lanes
(144, 147, 146, 145 repeating with the 4-cycle turn) and 135 to 137 at 4 lanes, on both RTLs.

Six mutants of the drain condition were run by hand on copies of the patched RTL. The drain without the
egress term and without the ring-out port register are caught by ``traffic``, and without the active slots,
the egress line and the pending finish by the two sweep runs. The drain without the transmit port register
survives. A transmit beat waits only while its sweep is still in the egress line, because the transmit valid
is loaded from two stages inside the line on the edge that moves the sweep on, and in 169 second sweeps at
3 lanes and 159 at 4 no transmit beat came after the sweep's first ring-out beat. Only scan shifting can
load the other state, so the term is redundant in operation and the mutant is taken as equivalent.

The bench's limits: one vector is in flight in each case, so stalls with several sweeps in the egress line
are not swept, and no data is checked (residuals and channel words are zero). A sweep run uses one ``pclk``
phase, since its load waits out the stall. Netlist runs have no delays.

Proof of the read_pending mutant
--------------------------------

One mutant of sign-off's draw drops ``~write`` from ``read_pending <= chip_enable & ~write`` in the wrapper
of the west transmit macro, so that the wrapper's output register also loads at the edge after a write.
Sign-off's own proof does not decide it in time, and it still counts it as a survivor. The argument that no
input sequence can show it has three steps.

#. A read and a write never fall in one cycle. ``take`` and ``finish`` are loaded from ``deciding`` in
   ``sweep_control``, so both are high only in turn phase ``DECIDE_PHASE + 1``. ``writing`` is ``finish``
   delayed by ``CAPTURE_DELAY`` stages of ``write_line``, which shift on a copy of the same advance term, so
   it is high only in phase ``DECIDE_PHASE + 1 + CAPTURE_DELAY``. ``CAPTURE_DELAY`` is 3 at a turn of 4
   cycles and 4 at a turn of 3, so the phases differ at either lane count.
#. The word read in advancing cycle T0 reaches the output register at the end of the next clock cycle. It
   is used once, when ``source`` loads at the end of the second advancing cycle after T0 (T2), because
   ``take_first`` and ``take_second`` shift on the advance term. ``source`` then takes the register itself
   if T1 was the cycle before T2, or else ``held_data``, which ``read_hold`` copies from the register at the
   end of the first stall cycle after T1. Either way the register is sampled after the word of T0 has
   arrived and no later than the edge that ends the cycle after T1.
#. The mutant adds a load at the end of the cycle after each write. No write falls in T0, a write before
   T0 loads the register before the word of T0 arrives, and a write in T2 or later loads it after the use.
   A write in T1, which occurs only at 4 lanes, loads it at the edge that ends the cycle after T1, where
   the register is sampled on the same edge and therefore before the load.

``source`` is the only reader of the wrapper's output, so every port value is the same with and without
the mutant. A proof with Yosys and SymbiYosys confirms this at 3 lanes. ``tb/formal/make_copies.py`` writes
a copy of ``transmit_store`` that keeps the original west wrapper and adds the mutated wrapper beside it,
with its own ``read_hold`` and ``source`` register on the same enables, and asserts that both ``source``
registers are equal at every step. The miter ``read_pending_miter`` drives it from ``sweep_control``, so
``take``, ``finish`` and their phases are the design's, with every section on one free advance term and a
free reset. Both wrappers read one free 128-bit word, which stands for any content of the macro, because
their macro inputs are the same signals. The clock gates use a model of the kit cell, so the run uses
``multiclock on``. All registers start at zero. ABC's PDR engine proves the property in about 10 s. Two
mutants that do change the output, one loading the register in every cycle and one only after writes, are
refused with traces of about 275 solver steps, some 138 ``clk`` cycles.

``bash tb/formal/prove_read_pending.sh BUILD_DIR`` runs the proof and both controls in under a minute, and
exits non-zero unless the proof passes and both controls fail. Sign-off does not run it. The proof does not
cover 4 lanes, for which the third step above is the argument.


Gate-level simulations
----------------------

Two simulations run the final netlist (``build/flow/final.v``, or ``--netlist``) in Icarus Verilog with
four-state values. Each script writes its testbench and cell models under ``build/gatesim`` and exits non-zero
on any failure, including a missing netlist or report, a compiler warning, a simulator error, an output line
it cannot parse and a time-out. The kit has Verilog models for RVT cells only, so the LVT and SLVT cells use
renamed copies of the RVT models. The timing checks are removed, and every flip-flop is given a
clock-to-output delay of 10 ps. Gates and the clock tree have no delay, so without it a flip-flop on a deep
clock branch could take the new value of the flip-flop ahead of it. The macros use the models in
``tb/models``.

The scan shift simulation (``scripts/scan_shift.py``) reads the chain report of the flow
(``build/flow/reports/scan_chains.txt``, or ``--chains``). The report must list 17 chains on their own
``scan_in`` and ``scan_out`` bits, 16 in ``clk`` and one in ``pclk``. Its summary must agree with its cell
list, every scan flip-flop of the netlist must be on exactly one chain, and the netlist must hold no flip-flop
or latch without scan. The testbench holds ``scan_enable`` high with both clocks at 10 ns. ``rst_n`` and
``presetn`` are held high, so that the reset pins play no part in the shift, and every other input takes a new
random value in each cycle. A pseudo-random pattern of twice the longest chain plus 32 cycles is shifted
through all chains at once.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - shift
     - once a chain is full, each ``scan_out`` bit equals the ``scan_in`` bit applied exactly one chain
       length earlier, inverted where the report marks the chain inverted, and is never unknown
   * - positions
     - in each of the last 32 cycles every scan flip-flop holds the bit that its place in the report gives,
       so the report's order is checked as well as the chain length
   * - macros
     - ``ce_in`` and ``we_in`` of every RAM and ``wen_in`` and ``ren_in`` of every register file are low in
       every cycle

The four-state simulation (``scripts/four_state.py``) starts with every flip-flop and macro unknown. Every
input is defined and ``scan_enable`` is low, with ``clk`` at 1 ns and ``pclk`` at 10 ns, 3.183 ns off the
``clk`` grid. Both resets are low from time zero for their minimum lengths (64 ``clk`` and 4 ``pclk`` cycles)
while the ring-in, channel and ready inputs take random values. After the resets the bench reads ``ID``, loads
group 0, sends two first sweeps and then their second sweeps, and ends with a refused start, an unmapped read
and a read of ``TX_COUNT``. Each control output is sampled at every rising edge of its clock and every bit
must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked from
   * - ``ring_in_ready``, ``channel_ready``, ``ring_out_valid``, ``tx_valid``
     - the fifth ``clk`` edge after ``rst_n`` falls
   * - ``pready``
     - the fifth ``pclk`` edge after ``presetn`` falls
   * - ``ring_out_first``, ``ring_out_sweep``, ``tx_first``
     - every ``clk`` edge with ``rst_n`` high
   * - ``pslverr``, ``prdata``
     - every ``pclk`` edge with ``presetn`` high

The readies, the valids and ``pready`` are held low in reset, so they are checked during it as well. The flags
are defined only outside reset. ``ring_out_sweep``, for example, comes from a sideband pipeline without reset
and is known only once reset has flushed that pipeline. The run also fails if a wait times out or fewer than
12 ring-out and 4 transmit beats appear, because it would then have checked too little.

Either script, run with ``--faults``, checks itself on bad inputs and passes only if every fault is caught in
the expected way. The scan shift script uses a report with one chain length raised by one and a report without
chain 16, which must be refused before simulation. One further simulation combines four faults on chains of
their own: two neighbouring cells of chain 2 exchanged in the report, one ``SI`` tied low on chain 5, the
``SI`` nets of two cells two places apart swapped on chain 9, and one ``SI`` driven unknown on chain 13. Each
of these four chains must fail in the expected check and no other chain may fail. The four-state script runs
without any reset and must find unknown control outputs.

.. list-table::
   :header-rows: 1

   * - Command
     - Run time
   * - ``python3 scripts/scan_shift.py``
     - 2 minutes
   * - ``python3 scripts/scan_shift.py --faults``
     - 2 minutes
   * - ``python3 scripts/four_state.py``
     - 25 s
   * - ``python3 scripts/four_state.py --faults``
     - 50 s

These simulations do not check timing, because they run without delays and without SDF. Hold on the scan links
and the 10 ns shift period are left to static timing analysis. Capture cycles, ATPG patterns and fault
coverage are not simulated. The data outputs are counted for unknown bits in the beats that their valid
qualifies but are not judged, and ``scan_out`` in ``func`` is not checked. The cell models follow the kit's
gate-level functions, which can be pessimistic with unknown values, and the macro models are behavioral. Both
runs use one fixed seed, which ``--seed`` changes.

Checks seen failing
-------------------

Each check below was seen to fail once on a copy of ``rtl/`` with the fault planted, outside the checkout,
and passes on the design. The main bench was built with the Verilator command that sign-off uses (the
``build.log.cmd`` of its bench check) against the copy and run with the plusargs of ``design.json``. The
bench before these checks is the one of commit 463a5d1.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault in the copy
     - Seen
     - Bench of 463a5d1
   * - ring-in beat held through a ``clk`` reset
     - ``beat_valid`` of the residual buffer without reset, so beats in reset reach the framing
     - ``clk_reset`` and ``resets``, ``DISCARD_COUNT`` 2 against 1
     - passes
   * - ring-in beat held through a ``clk`` reset
     - ring in opens one edge after the synchronized reset ends
     - ``clk_reset`` and ``resets``, ``DISCARD_COUNT`` 0 against 1
     - passes
   * - access held through a ``pclk`` reset
     - ``pready`` rises one ``pclk`` cycle late
     - every run, at the ``ID`` read held through the power-up reset
     - passes
   * - access held through a ``pclk`` reset
     - ``pready`` tied high
     - every run (also by the ``pready`` monitor)
     - fails too
   * - ``channel_valid`` held until a load takes a word
     - the channel port drops the word of the first cycle of ``channel_ready``
     - every run, ``channel_ready`` still high after the last word
     - fails in 10 of 12 runs
   * - ``LOAD_START`` refused during a ``clk`` reset, reset sweeps
     - ``compute_reset`` reaches the ``pclk`` side four ``pclk`` cycles later, so a request can outlive a
       ``clk`` reset of minimum length
     - ``clk_reset`` (start accepted in reset) and ``resets`` (word taken with no load armed)
     - fails in ``resets``
   * - reset sweeps
     - the load request is not cleared by ``compute_reset``
     - ``resets``, first sweep, word taken with no load armed
     - fails too
   * - residual loop
     - three more places on the recirculation of the update lane's ring, a loop of 19 cycles with the
       configured stages unchanged
     - ``idle_sweep``, residual read 19 cycles after the read before it, ahead of any output mismatch
     - no such check
   * - ``DISCARD_COUNT`` limit
     - the discard counter wraps instead of holding at 0xFFFF
     - ``partial``, 3 against 0xFFFF
     - passes
   * - counter bench
     - ``OVERWRITE_COUNT`` wraps
     - 3 against 0xFFFF
     - passes
   * - counter bench
     - bit 15 of the ``pclk`` copy of ``EMPTY_COUNT`` held at zero
     - 0x7FFF against 0xFFFF
     - passes
   * - counter bench
     - bit 31 of the ``pclk`` copy of ``TX_COUNT`` held at zero
     - 0x7FFF_FFFF against 0xFFFF_FFFF
     - passes
   * - counter bench
     - ``TX_COUNT`` holds at all ones instead of wrapping
     - 0xFFFF_FFFF against 0 after the wrap
     - passes

The proof of the ``read_pending`` mutant is checked by its two controls, which it must refuse. A fault that
writes each update one cycle late, onto the place of the next residual, gives a loop of 17 cycles with
every value permuted. The loop check passes it, as it should, and the outputs fail. No fault of those tried
is caught only by the sweeps of both resets together, which extend the reset sweeps to the case in which
both domains restart at once.

Runs and figures
----------------

These figures come from ``signoff run signoff/precoder_node.toml --only bench,coverage,mutants -j 4`` and
``--only bench`` on the sources of this change, based on commit 463a5d1, with 4 cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 463a5d1
     - This change
   * - bench check (``--only bench``)
     - 26 s
     - 29 s
   * - simulation of all 12 runs (``rtl_simulation_s``)
     - 3.9 s
     - 6.5 s
   * - ``bench,coverage,mutants``
     - 
     - 2 min 33 s
   * - ``bench_vector_cycles``
     - 64
     - 64
   * - ``bench_random_ready_vector_cycles``
     - 
     - 115.4
   * - ``bench_sweep_cycles``
     - 144
     - 146
   * - ``bench_loaded_sweep_cycles``
     - 2175
     - 2177
   * - lines, branches
     - 100%, 99.2%
     - 100%, 99.6% (not reached: the else of ``if (~request_seen)`` in the done state of the channel load)
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

``random_ready`` prints ``FIGURE random_ready_vector_cycles 115.40``, together with ``640 vectors stored, 640
swept out on ring out and 320 sent on transmit out``. ``resets`` takes 240 us of simulated time and 2.3 s
to simulate, the longest run. The idle sweep moved to 146 cycles because the first access now waits through
the power-up reset, which shifts the arrival of the vector against the slot rotation. The survivor of the
draw is the ``read_pending`` mutant, which the proof above shows equivalent.

A second draw (``--only mutants --seed 2``) caught 30 of 30 and 19 of 20 in control logic. The survivor is
the condition that holds ``counters.held_overwrite_count`` while the counter request is up, stuck at 1. The
copy then takes the count of the cycle in which ``pclk`` takes it, up to 27 ns after the request rose,
instead of the count at the rise. A test would need an overwrite inside that window and reads of
``DISCARD_COUNT`` and ``OVERWRITE_COUNT`` from one copy, and none is written yet.

Open points
-----------

These are known gaps of the verification as it stands. Each is still open.

* Sign-off still counts the ``read_pending`` mutant as a survivor, because its own proof does not decide
  it. The proof above is the project's, at 3 lanes only.
* The loop check, the counter bench and the proof run on the RTL only, in CI beside sign-off. Gate-level
  simulation and the mutant runs simulate flat netlists, in which the bind finds no update lane, and
  sign-off runs neither the loop check, the counter bench nor the proof. A mutant in the counters' high bits, in their saturation or in the ``pclk`` copies
  beyond ``DISCARD_COUNT`` survives the main bench and is caught only by the counter bench.
* No case reads a counter copy taken while the counter changes, so the survivor of the second draw above
  stands.
* The pending beat, the held ``channel_valid`` and the held access rest on the bench's exact reset timing.
  The specification allows two to three cycles from pin to synchronized reset, and the bench checks the two
  that its timing gives.
* A second crossing bench, written from the same sections of the specification and not kept in the
  repository, gave these results on the patched RTL and on release 1.1's RTL (its own runs, seed 2). Release
  1.1 failed at ``clk`` 9.97 ns when ``presetn`` fell one to two ``pclk`` cycles before the edge that accepted
  ``LOAD_START``: the fields were cleared a cycle later, the ``clk`` side took a count of zero, and
  ``channel_ready`` stayed high after the 128 words of a load of four groups (review row X1). Three of its
  mutants survived: release 1.1's clear of the fields put back as ``reset & ~load_request`` (in release 1.2
  the request is still up through a ``pclk`` reset, so the clear cannot act before the ``clk`` side has taken
  the fields), the counter copy taken in every cycle of the synchronized request, and the copy taken as the
  request falls, whose reads stayed within the age bound (116 of 130 ns at the functional clocks), so only a
  tighter bound would catch it.
* Release 1.1's crossings assume that ``clk`` runs at least three times as fast as ``pclk``. A bench of the
  APB block alone failed with ``clk`` at 9.97 ns after a ``pclk`` reset during a load request. Release 1.2
  removes the assumption, and the crossing bench above covers it.
* The gate-level bench (sign-off's gate-level check, 24 of 24 items), the scan shift simulation and the
  four-state simulation pass on the final netlist of run 29 (release 1.1's files from a fresh clone;
  sign-off and ``make checks``). They run without delays, so hold
  on the scan links and the shift period rest on static timing alone, and no capture cycle or ATPG pattern is
  simulated.
