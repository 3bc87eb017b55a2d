Precoder node specification
===========================

The precoder node applies one chip's eight antennas to the zero-forcing precoder of a decentralized
massive-MIMO downlink. Eight chips of eight antennas form a ring, each chip carries eight nodes, and each
node owns about 410 of the 3,276 subcarriers of a 100 MHz carrier. For every subcarrier a 12-user residual
vector arrives on the ring. For each of its eight antennas in turn the node:

#. forms the inner product of the residual with the antenna's channel column,
#. scales it by the stored inverse norm into a complex step,
#. adds the step to the antenna's transmit sample,
#. subtracts the step times the column from the residual.

The residual is then forwarded on the ring. Every subcarrier passes each node twice (two sweeps), and after
the second sweep the node sends the eight samples to the IFFT.

The block is the flat level ``precoder_node`` in ASAP7, closed at 1.0 GHz at the SS corner (0.63 V,
100 C) with hold also met at FF. It has about 50,000 cells and eight SRAM macros.

Number formats
--------------

All values are two's complement. A complex value keeps its real part (I) in the low half of its field and
its imaginary part (Q) in the high half.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Value of the code
   * - channel coefficient ``h``
     - 10-bit I and Q
     - code / 2^9, range [-1, 1)
   * - residual ``r``, step ``s``, sample ``x``
     - 16-bit I and Q
     - code / 2^15, range [-1, 1)
   * - inverse norm ``g``
     - 12-bit unsigned mantissa ``m`` (bits 11 to 0), 4-bit unsigned exponent ``e`` (bits 15 to 12)
     - m x 2^(e - 16), range 0 to 2047.5
   * - inner product ``P``
     - 30-bit I and Q (inside the node only)
     - code / 2^24

The inverse norm carries the relaxation factor, so the node applies it as stored: for antenna ``a`` it is
``omega / ||h_a||^2``, chosen by the chip's controller.

Rounding
~~~~~~~~

Every narrowing rounds to nearest with ties away from zero and then saturates. For a value ``v`` and a
shift ``k`` > 0::

   rnd(v, k) = floor((v + 2^(k-1)) / 2^k)          for v >= 0
   rnd(v, k) = -floor((-v + 2^(k-1)) / 2^k)        for v < 0
   sat16(v)  = min(max(v, -32768), 32767)

In hardware the negative case is ``(v + 2^(k-1) - 1) >> k`` with an arithmetic shift.

Arithmetic of one antenna
~~~~~~~~~~~~~~~~~~~~~~~~~

For antenna ``a`` with coefficients ``h_u`` of users ``u`` = 0 to 11 and inverse norm (m, e), all products
are exact integers of the codes:

.. code-block:: none

   P_I = sum_u (h_Iu * r_Iu + h_Qu * r_Qu)            conj(h) times r
   P_Q = sum_u (h_Iu * r_Qu - h_Qu * r_Iu)
   s_I = sat16(rnd(m * P_I, 25 - e))                 shift between 10 and 25
   s_Q = sat16(rnd(m * P_Q, 25 - e))
   x_I = sat16(x_I + s_I)                            the antenna's sample
   x_Q = sat16(x_Q + s_Q)
   for every user u:
     r_Iu = sat16(r_Iu - rnd(s_I * h_Iu - s_Q * h_Qu, 9))
     r_Qu = sat16(r_Qu - rnd(s_I * h_Qu + s_Q * h_Iu, 9))

``P`` never overflows 30 bits (12 products of at most 2^25 in magnitude). The antennas of one sweep are
taken in order 0 to 7, each on the residual that the antenna before it left. The reference model
(``model/precoder_model.py``) defines every result bit for bit and is the authority where this text is
unclear.

Rates and sizes
---------------

The lane count ``LANES`` is a parameter of the RTL, 3 or 4, and fixes the slot count (``LANES`` + 1).
User ``u`` belongs to lane ``u mod LANES``. Each lane performs one complex multiply-accumulate a cycle in
its inner-product half and one in its update half.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 3 lanes
     - 4 lanes
     - Derivation
   * - cycles per antenna and slot (turn)
     - 4
     - 3
     - 12 users / LANES
   * - slots
     - 4
     - 5
     - LANES + 1
   * - residual loop
     - 16 cycles
     - 15 cycles
     - slots x turn, at most 18
   * - cycles per vector
     - 64
     - 48
     - 2 sweeps x 8 antennas x 12 users / LANES
   * - throughput at 1.0 GHz
     - 15.6 M vectors/s
     - 20.8 M vectors/s
     - 11.5 M/s needed (410 subcarriers x 28,000 symbols/s), so at most 86.9 cycles a vector
   * - sweep through an idle node
     - 144 to 147 cycles over the slot phases (drain bench ``idle_sweep``, run 36)
     - 135 to 137 cycles (same run)
     - from the edge that takes ring-in beat 0 to the edge that sends the third ring-out beat; 8 loops,
       plus ingress, slot wait and egress; at most 160

Two lanes would give a 24-cycle loop with four slots, or a sweep of about 163 cycles with three, so they
are excluded. The lane count of the build is the one whose first synthesis came nearest 50,000 cells; the
run record of that synthesis gives both counts.

Pipeline and slot schedule
--------------------------

A free-running phase counter, which advances with the compute path, divides time into turns of
12 / LANES cycles. The slots take turns in fixed rotation, so a slot's next antenna starts one loop after
its last. In cycle ``j`` of a slot's turn lane ``l`` reads user ``LANES * j + l`` of that slot.

The stages of one antenna, counted from the cycle in which the first user is read, are these (4 lanes in
parentheses).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0 to 1
     - complex product conj(h) x r of one user: Booth rows reduced to four, then to two and added
   * - 2 to 5 (2 to 4)
     - accumulation of the lane's users
   * - 6 (5)
     - lane sums travel to the step scaler (wire stage)
   * - 7 (6)
     - sum across the lanes
   * - 8 (7)
     - mantissa times the inner product in carry-save form, rounding constant folded in
   * - 9 (8)
     - final add of the scaled product
   * - 10 (9)
     - shift by 25 - e and saturate to the step
   * - 11 (10)
     - the step travels to the lanes (wire stage), and the sample takes the step
   * - 12 to 13 (11 to 12)
     - step x h of one user
   * - 14 (13)
     - residual minus product, round, saturate and write
   * - 16 (15)
     - the next antenna reads the residual

The final add has a cycle of its own, which takes one of the loop's two spare cycles. User ``j`` of the turn is now written at the end of cycle 14 + j and read again
in cycle 16 + j, so one spare cycle remains and the loop stays at 16 cycles (15 at 4 lanes). An RTL assertion
holds the loop at 18 cycles at most and every write ahead of the next read.

Each lane keeps the residuals of its own users for every slot in registers. Each slot keeps its eight
samples in registers: zero at the start of a first sweep, and at the start of a second sweep the row that the
first sweep left in the transmit store.

Ingress, slot load and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole vectors leave the residual buffer in arrival order. The vector at the head of the buffer takes the
free slot whose turn comes first. Its residual chunks are broadcast along the strip to the lanes in a wire
stage of their own, and its sweep, group and index travel with it. All sweeps take the same number of cycles,
so vectors leave in the order in which they arrived.

After antenna 7 the slot's residual is sent on ring out in three beats with the vector's sideband unchanged.
At the end of a first sweep the samples are written to the transmit store row given by the vector's index.
At the end of a second sweep they are sent on transmit out in two beats. The slot is free once its residual
has been read out.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro and count
     - Organisation
   * - residual buffer
     - ``fakeregfile_128x64`` x 3
     - 64 vectors of six 64-bit words; word ``w`` of vector ``v`` (users 2w and 2w + 1) lies in memory
       ``w mod 3``, row ``2v + w div 3``; one write and one read port
   * - channel store
     - ``fakeram_256x64`` x 3
     - 24 groups x 8 antennas x 4 words = 768 words; linear word
       ``W = (32 group + 4 antenna + j)`` lies in memory ``W mod 3``, row ``W div 3``
   * - transmit store
     - ``fakeram_256x128`` x 2
     - 256 rows addressed by the vector's index; antennas 0 to 3 in the first memory, 4 to 7 in the
       second; a valid bit per row in flops

Word ``j`` (0 to 3) of an antenna column holds users 3j to 3j + 2, user 3j + k in bits 20k + 19 to 20k
(I in the low ten bits), and bits 4j + 3 to 4j of the inverse norm in bits 63 to 60. At 3 lanes word ``j``
serves cycle ``j`` of a turn, one coefficient for each lane. At 4 lanes cycle ``c`` needs users 4c to
4c + 3, which lie in words ``(4c) div 3`` and ``(4c + 3) div 3``, and the striping puts any two consecutive
words in different memories. Groups 24 to 31 on the ring address rows beyond the store, which wrap to
groups 0 to 7 (``(W div 3) mod 256``), so such a vector is swept with the columns of group ``group - 24``.

The bits held are 3 x 256 x 64 = 49,152 in the channel store, 2 x 256 x 128 = 65,536 in the transmit store
and 3 x 128 x 64 = 24,576 in the residual buffer.

Each macro's read data appears only in the cycle after the read. Its output register loads at the edge after
every read, frozen or not, and holds otherwise, so a read issued just before a freeze is not lost. Writes
replace the whole word. The kit's simulation models do not match the macros (one ORs a write into the old
word, the register file model has one port), so the project's own models in ``tb/models/`` are written from
the Liberty pins and are named to sign-off.

Transmit store rows
~~~~~~~~~~~~~~~~~~~

A first sweep writes its samples to row ``index`` at its end and sets the row's valid bit. If the bit was
already set, the overwrite counter is incremented and the row is written all the same. A second sweep reads
row ``index`` when it takes its slot and clears the valid bit. If the bit was clear, the empty counter is
incremented and the sweep starts from zero samples. The node never waits on the store. A second sweep's
third beat must come at a later ``clk`` edge than the first sweep's third ring-out beat; if it does not, it
reads the row as it stands when it takes its slot.

Stall and broadcasts
--------------------

The compute path advances in a cycle in which both registered ready copies (of ``ring_out_ready`` and
``tx_ready``) are high and no load freeze holds. ``ring_out_ready`` and ``tx_ready`` are captured at the
east port by replicated registers, one copy for each section of the strip, and a low copy stops every
pipeline register and macro enable of its section at the next edge through the clock-gate enables and the
macro enables. Both output valids are the port registers' valids gated by the east copy of the same advance
term, so a beat is sent exactly when the pipeline advances, never twice, and at most one beat follows the
edge at which a ready falls.

Outside the stall are the residual buffer's write side (so skid beats are never lost), the channel load
path (``channel_ready``, its word counter and the channel store's write enables) and the APB registers.
Residual chunks, lane sums, steps and channel words each cross the strip in a wire stage of their own, a
register at the source and one at the destination with no logic between. None of these paths, nor the
stall nets, has a multicycle or false-path exception.

Stall budget
~~~~~~~~~~~~

A ready copy drives up to 300 um of buffered wire and one AND gate to the enable of the farthest clock gate.
The period (1,000 ps) less setup uncertainty (30 ps), the copy's clock-to-output (about 70 ps for SDFHx1 at
SS), the clock gate's enable setup (70 to 86 ps for ICGx1 at SS) and the lead of the gate's clock pin over
its registers (up to about 120 ps, the depth of the gated tree) leaves about 690 ps for that wire, which is
more than twice what a buffered 300 um route takes at SS. The synchronized reset reaches the enables of the
clock gates that hold pipeline registers (47 of 119) and every macro enable too, and the stall slack check
takes it as a source. The same budget holds for the load freeze, whose
copies are loaded through the same number of register stages in every section.

Channel load
------------

A load is armed over APB with a first group and a group count. It takes effect between vectors:

#. The armed request crosses to the ``clk`` domain. Vectors already stored in the residual buffer at that
   cycle are still given slots and swept with the old columns. Later vectors wait in the buffer.
#. Once those sweeps have finished and their outputs have been sent, the pipeline is frozen and
   ``channel_ready`` rises.
#. The words are written in linear order from word ``32 x first group``, one each cycle in which
   ``channel_valid`` and ``channel_ready`` are high, ``32 x count`` words in all.
#. After the last word ``channel_ready`` falls, the freeze is released and slot loading resumes.

Every sweep therefore uses wholly old or wholly new columns. A vector whose third beat is taken at or before
the second ``clk`` edge after the ``pclk`` edge that completes ``LOAD_START`` is swept with the old columns,
one taken from the fourth edge on with the new, and one at the third edge with either. Software that needs
an exact boundary arms the load while ring in is idle. The readies do not hold the load, and ring in keeps filling the buffer during
it.

Register map
------------

The APB registers are in the ``pclk`` domain. Byte addresses are on ``paddr``, whose two low bits are
ignored. Every access completes without wait states. ``pslverr`` is raised for an unmapped address, a write
to a read-only register and a refused load start, and such a write changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5052_4300 + LANES
     - identification and lane count
   * - 0x004
     - ``LOAD_CONFIG``
     - RW
     - 0
     - bits 4 to 0 first group, bits 12 to 8 group count; other bits read zero
   * - 0x008
     - ``LOAD_START``
     - WO
     - 
     - a write arms a load with ``LOAD_CONFIG``; refused while ``STATUS.load_busy`` or
       ``STATUS.compute_reset`` is set, for a count of 0 or a first group plus count over 24; reads zero
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``load_busy`` (armed, waiting or loading), bit 1 ``compute_reset`` (the ``clk`` domain is in
       reset); other bits read zero
   * - 0x010
     - ``DISCARD_COUNT``
     - RO
     - 0
     - ring-in beats discarded, 16 bits, saturating; bits 31 to 16 read zero
   * - 0x014
     - ``OVERWRITE_COUNT``
     - RO
     - 0
     - first sweeps that found their transmit store row valid, 16 bits, saturating; bits 31 to 16 read zero
   * - 0x018
     - ``EMPTY_COUNT``
     - RO
     - 0
     - second sweeps that found their row empty, 16 bits, saturating; bits 31 to 16 read zero
   * - 0x01C
     - ``TX_COUNT``
     - RO
     - 0
     - vectors sent on transmit out, 32 bits, wrapping

``DISCARD_COUNT`` counts a discarded beat one ``clk`` cycle after the beat that decides the discard (a stray
beat, the first beat that cuts a vector short, or the third beat of a vector that found the buffer full).
``OVERWRITE_COUNT`` and ``EMPTY_COUNT`` count a sweep before its first ring-out beat. ``TX_COUNT`` counts a
vector at the edge that sends its second transmit beat. The age of a copy counts from these edges.

The counters live in the ``clk`` domain and are reset only by its reset. A four-phase handshake copies all
four of them at once to the ``pclk`` domain, so a read returns a consistent set that is at most 12 ``pclk``
cycles plus 8 ``clk`` cycles old (128 ns in ``func``).
While ``compute_reset`` is set they read zero.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the APB registers
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers, asynchronous to ``clk``

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% on-chip variation and 10% on the macros,
whose timing views are typical only. Skew within ``clk`` is at most 80 ps over the register clock pins,
measured on the extracted routed design.

Clock structure
~~~~~~~~~~~~~~~

The strip is cut into four clock sections by x, counted from the core's west edge: the west section
(port band, west transmit column and west macro zone, up to the east edge of the west macros at 64.7 um)
and three equal thirds of the lane zone up to 28 um before the east edge, one for each lane. Lane 2's
section runs on over the east transmit column and port band. The scheduler and the step scaler share
lane 1's section.

``clk`` enters at mid-height on the west edge and drives a trunk of BUFx16f SLVT buffers along the middle
of the strip: the root at the pin, a centre buffer on the boundary of lanes 0 and 1, two buffers on the
outer boundaries of the lane zone, and four taps, one for each section. The lane taps stand at the centres
of their sections, 247 um of wire from the root along the trunk. The west section has no rows between its
macros, so its tap stands in the port band, 27 um further out. Trunk buffers are placed from the core box,
fixed, routed at twice the spacing and kept out of repair. Twice the width as well left violations on M5
that the router could not mend.

A clock gate whose registers lie in more than one section is cloned, one clone for each section on the
same clock, enable and test enable, and each section's registers move to their clone. Fewer than 20
registers in a section join the group of a neighbouring section instead. Every gate then stands at the
centroid of its registers.

The tool builds the tree below each tap and each clock gate, with clusters of at most 20 sinks and 20 um.
The branches then differ by the depth of their trees, so each branch whose registers arrive more than
8 ps before the latest one gets one to four graded delay cells (HB1 to HB4 and BUFx2) ahead of its root,
and leaf buffers more than 8 ps early get one more. The branches are measured again on global-route
parasitics and on the extracted routed design. Clock nets are kept out of timing and design repair.

Each macro's clock pins (25 fF each) have a buffer of their own beside the pins, fed from the tap of the
macro's section without a gate or delay cell, so the macros are clocked ahead of the registers. The lead
gives the macro inputs the 50 ps of hold that their views ask for, and costs the register to macro paths
the same amount of setup.

``pclk`` is built by the tool from its pin. The APB registers, the counter copies among them, stand in
the west port band, so the ``pclk`` tree stays local.

Clock gates (``clock_gate``, an ICG cell) hold every pipeline register group of the compute path, enabled
by the section's advance term. A gate is forced open while ``scan_enable`` is high and while its domain's
synchronized reset is active, so that the synchronous reset reaches every register whatever the readies.
Macro enables are off in both cases.

Crossings
~~~~~~~~~

Configuration (the load request with its group fields) crosses from ``pclk`` to ``clk`` in a four-phase
handshake. An accepted ``LOAD_START`` latches the group fields and raises the request. The ``clk`` side
takes the fields in its idle state once its synchronized copy of the request is high, raises the
acknowledge, and holds it until the load has finished and its copy of the request has fallen. The ``pclk``
side drops the request once its synchronized copy of the acknowledge is high. A start is accepted only while
the request and the synchronized acknowledge are both low, so the fields are steady whenever the ``clk``
side can take them. ``STATUS.load_busy`` is the request or the synchronized acknowledge and covers the
whole load.

The counters cross the other way in a four-phase handshake of their own. The ``clk`` side copies all four
counters as it raises its request and holds the copy while the request is up. The ``pclk`` side takes the
copy in the cycle after its synchronized request rises and answers with its acknowledge. The ``clk``
domain's reset state (``compute_reset``) crosses to ``pclk`` through a synchronizer.

Every synchronizer has two stages, so a level is seen within three cycles of the receiving clock. The
synchronizers of ``compute_reset`` and of the load acknowledge have no reset, so that they follow the
``clk`` side through a reset of the ``pclk`` domain. The group fields have no reset either. The crossings
hold at any ratio of ``clk`` to ``pclk``. Where a bound in time remains, it is given in cycles of both
clocks below, with its value in ``func``. A bound counts only the time in which both clocks run.

.. list-table::
   :header-rows: 1

   * - Bound
     - Cycles
     - In ``func``
   * - age of the counter copy that a read returns
     - at most 12 ``pclk`` cycles plus 8 ``clk`` cycles
     - 128 ns
   * - first copy after a reset of either domain ends
     - within 12 ``pclk`` cycles plus 8 ``clk`` cycles
     - 128 ns
   * - ``rst_n`` low
     - at least 64 ``clk`` cycles and at least 5 ``pclk`` cycles
     - 64 ns
   * - ``presetn`` low
     - at least 4 ``pclk`` cycles
     - 40 ns
   * - ``presetn`` rising at power-up
     - at least 4 ``clk`` cycles plus 2 ``pclk`` cycles after ``rst_n`` falls
     - 24 ns

A copy is taken at most 4 ``pclk`` cycles after the ``clk`` side raises its request, and one round of the
counter handshake takes at most 8 ``pclk`` cycles plus 8 ``clk`` cycles, which gives the age. A reset of the
``pclk`` domain clears the copies but not the ``clk`` side's held copy, so the first copy after it can be one
that was held through the reset, older than the bound by the length of the reset (counted from ``presetn``
falling to ``pready`` rising). The bounds on the resets are derived in the next section.

Release 1.1 made three further assumptions, which release 1.2 removes. It cleared the group fields one
``pclk`` cycle after a ``pclk`` reset dropped the request, taking the ``clk`` side's copy of the request to
fall within that cycle. It dropped a request that the ``clk`` side had not yet answered at a ``pclk`` reset,
although the ``clk`` side could still take it. Its ``pclk`` synchronizers were held in reset with the
``pclk`` domain, so ``load_busy`` read low for two cycles after a ``pclk`` reset during a load, and a start
accepted then was lost. Release 1.1 therefore needs ``clk`` to run at least three times as fast as ``pclk``,
and no start in the first two ``pclk`` cycles after ``pready`` rises.

Resets
~~~~~~

``rst_n`` (``clk``) and ``presetn`` (``pclk``) are active low and asynchronous at their pins. Each passes a
two-flop synchronizer in its own domain. Every control flip-flop (state, valid bits, pointers, counters) but
the stages of the two ``pclk`` synchronizers named above and the group fields is reset synchronously from it,
because no ASAP7 scan flip-flop has an asynchronous reset. Registers that hold data behind a valid bit are not
reset. The synchronized reset follows the pin by two to three cycles of its clock at both
edges.

A reset of the ``clk`` domain alone:

* clears every slot, pipeline, port register, framing state, counter and transmit store valid bit, so
  vectors in flight and in the buffer are lost, and holds ``ring_in_ready``, ``channel_ready``,
  ``ring_out_valid`` and ``tx_valid`` low,
* abandons a channel load in progress; a word taken at least two ``clk`` cycles before ``rst_n`` falls is
  written, a later one may be lost, and software loads again,
* leaves the channel store and the transmit store contents in the macros; with the valid bits clear, a
  second sweep after the reset finds its row empty and is counted,
* makes the ``pclk`` side drop a pending load request once it sees ``compute_reset``, and read the counters
  as zero; the APB registers keep their values.

A reset of the ``pclk`` domain alone clears the APB registers, the counter copies and the ``pclk`` half of
the counter handshake, and holds ``pready`` low. It leaves the load handshake alone: a request already made
is taken by the ``clk`` domain and runs to its end, and ``STATUS.load_busy`` stays set until it has, with
no gap after the reset. The compute path is not disturbed.

``compute_reset`` rises at most 4 ``clk`` cycles after ``rst_n`` falls, the ``pclk`` side sees it within
3 ``pclk`` cycles and drops a pending request at the next edge. The ``clk`` side's copy of the request is
held clear in reset and samples the request again at least one ``clk`` cycle after ``rst_n`` rises. The
request is therefore down before the ``clk`` domain leaves reset when ``rst_n`` is low for 3 ``clk`` cycles
plus 4 ``pclk`` cycles, which the minimum of 64 ``clk`` and 5 ``pclk`` cycles covers at any ratio, so that a
load request never outlives a reset of the ``clk`` domain. Four ``pclk`` cycles of ``presetn`` cover its
synchronizer and one register. At power-up the request has no defined value until the ``pclk`` side has
seen ``compute_reset``, so ``presetn`` must not rise before that. Shorter pulses are outside this
specification. No port accepts a transfer while the logic behind it is in reset: ring-in beats and channel
words are ignored then, and APB transfers wait on ``pready``.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_enable``
   * - ``func``
     - 1.0 ns
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Full scan uses mux-D scan flip-flops inserted by the flow and stitched in placement order, 16 chains in
``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one in ``pclk`` (bit 16). ASAP7's scan flip-flop has
only an inverted output, so a chain may invert; the scan shift simulation accounts for it. No chain ends on a
synchronizer's first stage. The RTL declares the scan ports and ties ``scan_out`` low until stitching.

Floorplan
---------

The outline is a 1:3.5 strip. The long north and south edges face sibling nodes and carry no pins. The core
area is the cell area after scan insertion plus the macro area (5,758 um^2), divided by 0.52, which fixes the
outline at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um^2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3
     - 2,106.7
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,809.0
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 3
     - 842.7

The core must be at least 312 rows (84.24 um) tall for the 84 um transmit macros. If the 52% outline were
lower, the aspect would be kept, the height raised, and the utilization below 52% listed as a miss. At three
lanes the cell area after scan insertion is 8,643 um^2, which gives a core of 311.85 x 89.10 um (330 rows)
at 51.8%, so the macros fit (run 2 of the run table). Macros stand in N, FN, S or FS orientation only, since a
FinFET process keeps every gate in one direction.

The RTL is frozen at the sources of commit 0555c43, which are unchanged since. The outline is therefore fixed
at 311.85 x 89.10 um of core (314.01 x 91.26 um of die, 27,786 um^2 of core area). A later change to the RTL
needs a reason from a report, a review or a failing test, and is recorded with it.

.. list-table::
   :header-rows: 1

   * - Zone, west to east
     - Length at 86 um height
     - Contents
   * - west port band
     - 8 um
     - ring-in, channel-load and APB port registers, APB registers, synchronizers
   * - west transmit column
     - 20 um
     - first transmit macro, full height, pin edge east
   * - west macro zone
     - 40 um
     - residual buffer against the north edge and two channel macros against the south edge, pin edges
       east, the 8.6 um between them kept free of cells
   * - lane zone
     - 206 um
     - lanes 0 to 2 west to east, scheduler and step scaler beside lane 1, third channel macro against the
       north edge at the east end
   * - east transmit column
     - 20 um
     - second transmit macro, full height, pin edge west
   * - east port band
     - 8 um
     - ready capture, ring-out and transmit-out registers

The port bands reach the logic over the transmit columns on M6, the only horizontal layer above the macros'
M1 to M4 blockage: about 330 nets over the west column and 290 over the east one, against about 1,300 M6
tracks at 0.064 um pitch.

Pins
~~~~

The west edge carries 331 signal pins (ring in 144, ``ring_in_ready``, channel load 66, APB 83 with its
clock and reset, ``clk``, ``rst_n`` and 35 scan pins) and the east edge 284 (ring out 144,
``ring_out_ready``, transmit out 138, ``tx_ready``). Over 84 um that is a pitch of 0.25 um on the west edge,
which M4 (0.048 um) and M6 (0.064 um) tracks carry with room to spare. The pin order on each edge is the one
in ``flow/pin_order.tcl``, which integration receives.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 belong to the chip grid. The block grid uses M1 and M2 rails, M5 and
M7 vertical straps and M6 horizontal straps, with the block's supply pins on M7. The chip grid feeds them
where its M8 straps cross, taken as every 10.8 um, and the IR analysis feeds each rail at those crossings
only. The static drop is at most 3% of the supply on each rail, with 4 mW for each ``fakeram_256x64``, 6 mW
for each ``fakeram_256x128`` and 4 mW for each ``fakeregfile_128x64``, all estimates. The hand-off notes give
the current map, since the chip grid's own drop adds to the block's.
