Design review
=============

The plan was reviewed before design work began, and again for three cases found later by reading the plan
against the requirements. Each row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. Bench runs are those of the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``tx_ready`` low for one cycle while ring out sends beat 1. The compute path freezes but
       ``ring_out_valid`` was gated only by its own ready, so beat 1 is taken again on every frozen cycle,
       and a channel-load freeze repeats beats on both ports for hundreds of cycles.
     - high
     - One advance term (both ready copies high, no load freeze) enables the compute path, and both output
       valids are gated by it.
     - ``random_ready``, ``ring_ready``, ``tx_ready``, ``load_mid``: no beat repeated or lost
   * - R2
     - A channel word read at edge E0 with the stall from E1. The kit's macro model drives unknown data after
       every edge without a read, so a frozen output register takes garbage on release.
     - high
     - Each macro's output register loads at the edge after every read, frozen or not, and holds otherwise.
     - ``random_ready`` bit-exact on RTL and netlists
   * - R3
     - A 32-word load with ``tx_ready`` low for one cycle. ``channel_ready`` stays high but the word counter
       is frozen, one word is overwritten and the load never ends.
     - high
     - ``channel_ready``, the load counter and the channel store's write enables are outside the stall.
     - ``load_mid`` with random readies and random ``channel_valid``
   * - R4
     - The upstream node is reset after two beats of a vector, and this node stores every later vector
       shifted by one beat.
     - high
     - Framing restarts at every beat with ``ring_in_first`` high, beats without a beat 0 are dropped, and a
       vector is stored only after its third beat. Discarded beats are counted.
     - ``partial``
   * - R5
     - A reset of the ``clk`` domain clears transmit store pointers while second sweeps are on the ring, so a
       later first sweep waits forever or takes another subcarrier's samples. A 257th vector between sweeps
       also waits forever.
     - high
     - The ring carries an 8-bit index that addresses the store, with a valid bit per row. A full row on a
       first sweep or an empty row on a second is counted and the vector goes on.
     - ``clk_reset`` (second sweeps to empty rows, a reused index)
   * - R6
     - At 4 lanes with four slots the residual is written at the end of cycle 12 and read in cycle 12. At 2
       lanes the loop is 24 cycles with four slots, or the sweep about 163 cycles with three.
     - medium
     - The slot count is LANES + 1, and LANES is 3 or 4.
     - the RTL loop assertion in every bench run, and the synthesis of both lane counts
   * - R7
     - Four vectors fill the slots of an idle node and a fifth arrives 60 cycles later. It waits about 75
       cycles and leaves after about 209, at worst about 273, over the 160-cycle limit.
     - medium
     - None in the microarchitecture, since a slot holds its vector for a whole sweep. The limit is taken for
       a vector with no vector ahead and a slot free, and the bench reports the loaded worst case for the
       ring budget.
     - ``idle_sweep`` (``sweep_cycles``), ``workload`` (``loaded_sweep_cycles``)
   * - R8
     - The kit's fakeram model ORs a write into the old word, so a reused transmit store row gives the OR of
       two sample sets, and the fakeregfile model has one port where the macro has two.
     - medium
     - The project's own macro models, written from the Liberty pins, replace the word on a write.
     - ``workload`` with 320 vectors through 256 rows, on RTL and netlists
   * - R9
     - The zones did not fit the strip: the third channel macro could not share a transmit column, and the
       zones summed to 304 um against 295.
     - high
     - One transmit macro at each end with a port band outside it, the third channel macro at the east end of
       the lane zone, and zone lengths worked from the macro widths.
     - floorplan check in CI, placement runs
   * - R10
     - With cells of 0.12 um^2 on average the 52% outline is 80.4 um tall, 3.8 um short of the 84 um
       transmit macros.
     - high
     - No macro is turned. The core is at least 312 rows tall, the aspect is kept, and the utilization
       shortfall is a listed miss with its figures.
     - the outline at RTL freeze
   * - R11
     - The west macro zone draws about 20 mW in 45 x 84 um, and the chip grid's own drop under it adds to
       the block's 3%.
     - medium
     - The block keeps 3% per rail, measured from discrete feed points at the chip's M8 crossings, and the
       hand-off notes give the current map.
     - sign-off's IR check with those feed points
   * - R12
     - A hand-built trunk with the tree below left to the tool gave 84 ps of skew with 72 gates, and this
       design has several hundred.
     - low
     - The tool builds and balances the tree below the trunk's taps with every gated branch listed, and skew
       is measured right after the tree is built.
     - the skew script on the first clock tree
   * - S1
     - Every node is reset at power-up and each neighbour holds its ready low meanwhile, so this node's
       compute clock gates stay closed and the synchronous reset never reaches the registers behind them.
       Stale valids then send false beats when ready rises.
     - high
     - Every clock gate is forced open while its domain's synchronized reset is active, whatever the readies
       and the load freeze, and macro enables are off.
     - ``clk_reset`` with both readies low throughout the reset
   * - S2
     - A slot has read two words of a column when a load of its group freezes the pipeline, and reads the
       other two from the new column. The inverse norm spans all four words, so its exponent and mantissa
       come from different estimates.
     - high
     - After arming, only vectors already in the buffer are given slots. The busy slots finish their sweeps,
       and only then is the pipeline frozen and ``channel_ready`` raised, so every sweep uses wholly old or
       wholly new columns.
     - ``load_mid`` (old and new columns on either side of the arm)
   * - S3
     - Transmit out carried no vector identity. When the upstream node is reset in the middle of a vector,
       this node discards it, and the IFFT places every later vector one subcarrier too early.
     - medium
     - ``tx_index`` carries the vector's index on both transmit beats, and the ring head issues indices in
       subcarrier order, so the IFFT can detect a gap.
     - every run that checks transmit beats, which compare ``tx_index``
