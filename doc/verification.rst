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
(blocks of 32 first sweeps, each followed by the second sweeps of the same indices) with seeds of their own.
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

Bench
-----

The bench ``precoder_node_tb`` holds the node at its default lane count, with ``clk`` at ``+period_ns`` and
``pclk`` at 10 ns, 3.183 ns off the ``clk`` grid. Both resets are low from time zero while the ring-in, channel
and ready inputs take random values, for 100 ``clk`` and 6 ``pclk`` cycles (64 and 4 in ``resets``). The bench
then reads ``ID``, loads ``channel.hex`` and plays the script. A ring-in beat is sent only while the bench's
registered copy of ``ring_in_ready`` is high. In seeded runs a random ready is high in three cycles of four,
``channel_valid`` drops in one cycle of four and ring in pauses in one of eight. A kind 1 item holds ring in
idle for 16 ``clk`` cycles after ``LOAD_START``, kind 2 holds ``rst_n`` low for 64 cycles (in ``clk_reset``
with both readies low from 4 cycles before to 8 after), and kind 3 holds ``presetn`` low for 4 cycles and
reads ``ID`` in the next cycle.

========  ===================================================================================================
Check     Rule
========  ===================================================================================================
outputs   each ring-out and transmit beat equals the next of its segment, and none comes beyond it
readies   a valid needs each ready driven high at one of the two edges before the edge it follows
reset     ``ring_in_ready``, ``channel_ready`` and both valids low from the fifth edge of a ``clk`` reset to the
          second edge after it
load      ``channel_ready`` high only in an armed load and at most two cycles after its last word, no beat out
APB       ``pslverr`` per the register map, ``pready`` high in access phases outside reset, ``prdata`` zero
          outside read access phases, counters equal to ``counters.hex`` at the end
watchdog  50,000 ``clk`` cycles with no beat, channel word or APB transfer
========  ===================================================================================================

``apb`` also checks reset values with ``rst_n`` held, ignored address bits, refused writes, seven unmapped
addresses, seven refused starts and a start refused during a load. ``resets`` first starts a reset in each
cycle around a load request (``clk`` 40 to 62, ``pclk`` 0 to 12), its acknowledge (``clk`` 0 to 44, ``pclk``
0 to 6) and a counter change (24 ``pclk`` cycles, 24 ``clk`` steps of 11). After each, a one-group load must
complete and the counters must read the stray beats sent, or zero after a ``clk`` reset. ``vector_cycles`` is
the mean spacing of transmit beat 0 over the middle half of the vectors, and the sweep figures count from the
edge taking ring-in beat 0 to the edge sending the third ring-out beat.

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

Open points
-----------

These are known gaps of the verification as it stands. Each is still open.

* One mutant of sign-off's draw survives (29 of 30 caught, 20 of 20 in control logic). It drops ``~write``
  from ``read_pending <= chip_enable & ~write`` in the wrapper of the west transmit macro, so that the
  wrapper's output register also loads at the edge after a write. No input sequence can show it, but
  sign-off's proof does not decide it in time, and it is still counted as a survivor. The argument has
  three steps.

  #. A read and a write never fall in one cycle. ``take`` and ``finish`` are loaded from ``deciding`` in
     ``sweep_control``, so both are high only in turn phase ``DECIDE_PHASE + 1``. ``writing`` is ``finish``
     delayed by ``CAPTURE_DELAY`` stages of ``write_line``, which shift on a copy of the same advance term,
     so it is high only in phase ``DECIDE_PHASE + 1 + CAPTURE_DELAY``. ``CAPTURE_DELAY`` is 3 at a turn of
     4 cycles and 4 at a turn of 3, so the phases differ at either lane count.
  #. The word read in advancing cycle T0 reaches the output register at the end of the next clock cycle.
     It is used once, when ``source`` loads at the end of the second advancing cycle after T0 (T2), because
     ``take_first`` and ``take_second`` shift on the advance term. ``source`` then takes the register itself
     if T1 was the cycle before T2, or else ``held_data``, which ``read_hold`` copies from the register at
     the end of the first stall cycle after T1. Either way the register is sampled after the word of T0 has
     arrived and no later than the edge that ends the cycle after T1.
  #. The mutant adds a load at the end of the cycle after each write. No write falls in T0, a write before
     T0 loads the register before the word of T0 arrives, and a write in T2 or later loads it after the use.
     A write in T1, which occurs only at 4 lanes, loads it at the edge that ends the cycle after T1, where
     the register is sampled on the same edge and therefore before the load.

  ``source`` is the only reader of the wrapper's output, so every sample and every port value is the same
  with and without the mutant. Neither version accesses the macro in reset, since its enable includes
  ``~reset``.
* No case drives ``DISCARD_COUNT`` past 16, ``EMPTY_COUNT`` past 8 or ``TX_COUNT`` past 320, and only
  ``apb`` drives ``OVERWRITE_COUNT`` past 4,096, to 4,097. Most bits of the ``pclk`` copies are therefore
  never read as one, and a mutant that holds such a bit at zero would survive. No counter reaches its
  saturation value.
* The loop assertion in the update lane checks the configured write and read stages against the loop length.
  It does not follow each residual through the ring at run time.
* The bench obeys a registered copy of ``ring_in_ready``, so its first beat after a reset of the ``clk``
  domain arrives three edges after ready rises, not at the first edge after the reset ends.
* The crossings assume that ``clk`` runs at least three times as fast as ``pclk``. A bench of the APB block
  alone failed with ``clk`` at 9.97 ns after a ``pclk`` reset during a load request.
* The gate-level bench, the scan shift simulation and the four-state simulation pass on the final netlist of
  run 11. They run without delays, so hold on the scan links and the shift period rest on static timing
  alone, and no capture cycle or ATPG pattern is simulated.
