Design review
=============

The plan was reviewed before design work began, again for three cases found later by reading the plan
against the requirements, and once more for release 1.2, whose crossings hold at any ratio of the clocks
(rows X1 to X7 for the assumptions found in the RTL, D1 for the channel load's drain, E1 to E6 for the ECO
that carries both changes). Each
row gives the failing case, its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are those of the verification plan.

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

Sections and clock structure
----------------------------

The change to four clock sections, cloned clock gates, a clock trunk and kept ready copies was reviewed
again before it was built. The review worked it through a trial on the seeded placement, with arrivals on
placement parasitics before any correction and the routed figures of run 11.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The trunk balances, with its four taps at 167.5 to 176.2 ps at SS, but the register arrivals below
       it run from 230 to 435 ps at SS (204 ps, and 118 ps at FF) against the 80 ps limit. The early end
       is the 802 ungated registers, which reach their tap through the tap's own tree with no gate stage.
       The 18 ready and freeze copies arrive at 237 ps and the 329 ungated registers of S0 at 295 to
       307 ps. The lane, scaler and egress registers sit 110 to 155 ps below their gate's clock pin (ICG
       and subtree), up to 435 ps behind ``ports.egress_gate``. Against the 366 ps mean the ungated
       registers of the west port band are 59 to 71 ps early and the registers behind
       ``ports.egress_gate`` (``ports.tx_count`` among them) 51 to 69 ps late, so the 50 ps port register
       check fails at both edges too. Load, wire length and layer cannot add 60 to 130 ps to a branch of
       one to 25 registers, and extra levels on such a branch are the delay chain that the plan excludes.
     - high
     - Each branch more than 8 ps before the latest one gets one to four graded delay cells (HB1 to HB4 and
       BUFx2) ahead of its clock gate or leaf buffer, sized from measured arrivals in three passes, and
       each leaf buffer more than 8 ps early one more. The branches are measured again on global-route
       parasitics.
     - clock-tree stage report (register spread at SS, run 12) and ``scripts/layout_figures.tcl`` on the
       extracted routed design

   * - C2
     - The seeds do not hold the sections. Lane 0 lands at 75 to 176 um against 69 to 141 um, 90% of the
       scaler within 134 to 273 um against 141 to 213 um, and 825 um\ :sup:`2` of residual buffer logic
       in S1, because S0 has only 913 um\ :sup:`2` of rows. So 52 of the 119 clock gates straddle a border
       and cloning adds 57 gates, 38 of them with fewer than 20 registers and 7 with one to three. Of
       these, 28 split residual buffer entry gates at the 141 um border. The one register that
       ``buffer.places[61].entry_gate`` leaves in S2 arrives 48.5 ps before the 13 on its parent (288.6
       against 337.1 ps at SS), and the four parts of ``ports.egress_gate`` spread from 341.6 to 423.8 ps.
       A missing tree level can only be made up with an added stage.
     - medium
     - A group of fewer than 20 registers joins a neighbouring section's group instead of getting a clone,
       and the seed is held with a higher initial density penalty. 16 gates split into 19 clones in run 12.
     - clone sizes in the clock-tree stage report, lane spans in the global placement report (run 12)

   * - C3
     - The S0 tap at x = 33.1 um stands in the keep-out channel between the west macros, and no row exists
       between x = 28.0 and 65.2 um at any height, because the row pieces beside the macros are shorter
       than 3 um after the halo. Fixed there, the tap has no rail, and ``check_placement`` did not report
       it in the trial. Left to legalization, it moved 26.8 um to x = 6.26 um in the port band. The S0 leg
       is then 62.8 um instead of 36 um, root to tap 274 um instead of 247 um, the tap about 8 ps later than
       the other three at SS, and the S0 branches cross the macro zone to the registers at x = 65 to 69 um
       (the S0 clone of ``transmit.row_gate`` at 408.5 ps).
     - medium
     - The west tap stands in the port band at mid-height by construction, 27 um further out than the lane
       taps, and the branch balance takes up the difference. Trunk cells are legalized and then fixed.
     - ``check_placement`` in the clock-tree stage, ``scripts/check_floorplan.tcl`` on the routed design

   * - C4
     - The macro clock pins hang on the taps with no target for their arrival. In the trial the S0 macro
       clock pins arrive at 211.5 to 242.8 ps at FF, level with or after the S0 ungated registers (210.6 to
       219.7 ps) that drive their write data, addresses and enables. In the routed block 77 ungated
       registers feed each residual buffer macro and 87 each channel macro. Each macro input needs 50 ps of hold
       at every corner and the hold uncertainty adds 8 ps, while SDFHx1 gives about 29.5 ps clock to QN at
       FF. These inputs therefore start about 20 to 60 ps short of hold, the case in which the run 5 trial
       with the macros on register leaves ran out of hold buffers. Balancing the ungated registers to the
       mean gives back at most 33 ps at FF.
     - medium
     - Each macro's clock pins get a buffer of their own beside the pins, fed from the section's tap without
       delay cells, so the macros are clocked well ahead of the register mean, as the specification's
       clock structure gives.
     - macro arrivals in the clock-tree stage report, hold of sign-off at FF

   * - C5
     - The stall budget takes about 50 ps clock to output, about 40 ps enable setup and 80 ps skew. The
       routed block shows 67.6 to 72.8 ps clock to QN for SDFHx1 and 70.7 to 85.7 ps enable setup for
       ICGx1 at SS, and in the trial the gate clock pins arrive at 251 to 293 ps, up to 116 ps ahead of the
       366 ps register mean. About 690 ps is left for wire and logic, not 800 ps. The worst enable path of
       the block is not a ready copy but the synchronized reset, which enters every gate enable (+28.6 ps
       at SS into ``ports.transmit_gate``). With the clones it reaches 176 enables from
       ``clk_reset`` at the west edge, and neither the budget nor the stall slack check takes it as a
       source. The earlier gate clock of the trunk leaves the path with more margin than today, so no
       failure follows yet.
     - low
     - The stall budget in the specification uses the Liberty values and the lead of the gate clock pins
       (about 690 ps left for the wire), and the stall slack check takes the reset synchronizer as a source.
     - ``scripts/stall_slack.tcl``

   * - C6
     - The 18 copies are kept, but the placer puts all of them side by side at x = 160.3 to 165.2 um in S2.
       The west copies reach the residual buffer's gates in S1 over up to about 90 um and the east copies
       the port band's gates at x = 305 to 313 um over about 145 um, so the replication shortens no stall
       route, and each copy's enable net still reaches the clones in other sections.
     - low
     - After global placement each copy moves to the centroid of the clock gates and macros that its output
       reaches within four gates, and the placer legalizes it there.
     - copy positions in the global placement report (run 12), ``scripts/stall_slack.tcl`` per copy

   * - X1
     - Release 1.1 clears the load request's group fields one ``pclk`` cycle after a ``pclk`` reset drops
       the request, taking the ``clk`` side's copy of the request to fall within that cycle. With ``clk``
       at 9.97 ns the ``clk`` side takes the cleared fields and loads with a count of zero.
     - high
     - The fields have no reset and change only with an accepted start.
     - crossing bench on release 1.1's RTL (the recorded failure) and on the patched RTL and netlists
   * - X2
     - A ``pclk`` reset drops a request that the ``clk`` side has not answered. With a slow ``clk`` the
       ``clk`` side can still take it, while a start accepted after the reset changes the fields as they
       are taken.
     - high
     - A ``pclk`` reset leaves the request up, so the handshake always completes.
     - crossing bench, ``pclk`` resets during a request at every ratio
   * - X3
     - The acknowledge's synchronizer is held in reset with the ``pclk`` domain, so ``load_busy`` reads low
       for two ``pclk`` cycles after a ``pclk`` reset during a load. A start accepted then is answered by
       the running load's acknowledge and is lost, at any ratio of the clocks.
     - high
     - The acknowledge's synchronizer has no reset.
     - crossing bench, start after ``pready`` rises during a load
   * - X4
     - The synchronizer of ``compute_reset`` is held in reset with the ``pclk`` domain, so after a ``pclk``
       reset inside a ``clk`` reset a start is accepted for two cycles and then dropped without
       ``pslverr``.
     - medium
     - The synchronizer of ``compute_reset`` has no reset.
     - crossing bench, resets of both domains
   * - X5
     - The 64 ``clk`` cycles of ``rst_n`` let the ``pclk`` side see ``compute_reset`` only while ``pclk``
       is no slower than about 20 ns. With ``pclk`` at 40 ns a request outlives the ``clk`` reset and the
       counters never read zero.
     - medium
     - ``rst_n`` is held for at least 64 ``clk`` cycles and at least 5 ``pclk`` cycles.
     - crossing bench with ``pclk`` at 40 ns and ``rst_n`` at its minimum
   * - X6
     - The counter copy is at most 200 ns old only near the functional clocks. With ``clk`` at 40 ns a round
       of the counter handshake alone takes up to 400 ns.
     - low
     - The age is given as 12 ``pclk`` cycles plus 8 ``clk`` cycles (128 ns in ``func``). The first copy
       after a ``pclk`` reset can be older by the length of the reset, since the ``clk`` side holds its copy
       through it.
     - crossing bench, every counter read against the model's history
   * - X7
     - Without its reset the load request has no defined value at power-up until the ``pclk`` side has
       seen ``compute_reset``.
     - low
     - At power-up ``presetn`` rises at least 4 ``clk`` cycles plus 2 ``pclk`` cycles after ``rst_n``
       falls.
     - crossing bench power-up at each ratio, the locked testbench, four-state simulation on the ECO's
       netlist

   * - D1
     - The drain before a channel load counts 16 advancing cycles from the last active slot, and the count
       starts from zero at a ``clk`` reset. With ``ring_out_ready`` or ``tx_ready`` low from power-up, or
       sampled low from two to four edges after a sweep's last output beat, nothing advances and the load
       waits for the readies, although no sweep is ahead of it.
     - high
     - The drain ends once no slot is active, no finished sweep waits to enter the egress line, and the line
       and both port registers are empty. The count is removed.
     - drain bench on release 1.1's RTL (the recorded failures) and on the patched RTL at 3 and 4 lanes, and
       on the ECO's final netlist

   * - E1
     - Editing ``rtl/`` or release 1.1's sign-off configuration in place would break the lock and the
       rebuild of release 1.1.
     - high
     - Release 1.1's files stay as they are. The change is a patch that ``make`` applies to a copy, with a
       sign-off configuration of its own.
     - the base verdict of ``make signoff``
   * - E2
     - Copying only the changed registers' cones would leave ``pslverr`` and ``prdata`` on release 1.1's
       logic, since ``load_busy`` and the start refusal reach them combinationally.
     - high
     - Every compare point (registers, output ports, macro inputs) of the two syntheses is compared, and
       each changed one is patched.
     - the ECO's compare report and sign-off's ``equiv`` against the patched synthesis
   * - E3
     - An ordinary incremental route in the west port band moves the trunk root and the west tap's wires,
       and with them every register's insertion.
     - high
     - Every other net is held in a scratch session (as obstructions within 5 um of the patch's cells, as
       special wiring elsewhere), and only the patch's and the spares' nets are routed and spliced in. A
       marker on the assembled design becomes a keepout for the routed net, and only where that fails is
       its held net released, named with its reason.
     - ``nets_rerouted`` and the insertion figures beside release 1.1's: the trunk and every clock net but
       the two leaf nets that lost the drain count's registers keep their wires (run 37, one held net
       released). The held trunk's double spacing is not kept against new wires, and in run 37 the drain's
       new wires beside it add 5.9 fF to the trunk's root net and 4.0 fF to its west net, so every ``clk``
       sink arrives 9.3 ps later at SS
   * - E4
     - A new ``clk``-side flip-flop, or a dead one whose clock is tied, changes the tree's sinks.
     - medium
     - Each such flip-flop is listed under the ECO's frozen exceptions. The patch adds none and removes the
       five of the drain count, and the spare flip-flops have their clock tied low.
     - sign-off's ``frozen`` check (``clock_tree``)
   * - E5
     - A new bound that moves what the locked testbench asserts at 1.0 and 10 ns would block the release.
     - high
     - The bounds are chosen to give the functional clocks' figures (64 ns of ``rst_n``, 40 ns of
       ``presetn``).
     - the locked testbench on the patched RTL (sign-off's ``bench`` in the ECO's configuration)
   * - E6
     - A register that the patched RTL no longer has, left in the layout, is a live register that neither
       the patched synthesis nor the RTL contains, on a scan chain and a clock net. Taken out alone, it leaves
       wires that end on no pin, on the clock and scan enable nets among others.
     - high
     - The patch removes the register with its next-state logic, hands its scan link on to the register's
       own scan input, and routes its clock, scan enable and scan input nets again. The ECO's chain report
       is release 1.1's without it.
     - sign-off's ``equiv``, ``rtl`` and ``frozen`` on the ECO, the scan shift check on its chain report
