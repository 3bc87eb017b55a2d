Sign-off of the routed block
============================

The database of commit 6090feb (``make final`` through the ``16_hold`` stage, run 11) was judged by
``signoff run signoff/precoder_node.toml -j 10 --record``, in both modes at SS, TT and FF, in about 8.5
minutes. Every check but ``clocks`` passed, so the pending list now holds only that check and the targets that
the command does not measure. Run again with that list (``signoff run signoff/precoder_node.toml -j 14``),
it ends::

    OPEN  clocks       12 of 16 items passed, 324 s
    fail port_skew/func/SS/clk: 0.054052 ns (at most 0.05), ports.tx_count[25]_reg/CLK at 0.541, mean 0.487; 2 of 525 port registers over [open: clock pin s
    fail slew/func/TT: 250.63 ps (at most 60), registers.discard_copy[4]_reg/CLK; 92 of 12131 pins over [open: clock pin slew at TT is 250.6 ps against 60 o
    fail port_skew/func/TT/clk: 0.051023 ns (at most 0.05), ports.tx_count[25]_reg/CLK at 0.4198, mean 0.3688; 2 of 525 port registers over [open: clock pin
    fail slew/shift/TT: 250.63 ps (at most 60), registers.discard_copy[4]_reg/CLK; 92 of 12131 pins over [open: clock pin slew at TT is 250.6 ps against 60
    SIGNOFF OPEN precoder_node (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The lines are cut at 160 characters. ``make checks`` and ``make handoff`` ran on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 11
   * - WNS func SS, TT, FF (ps)
     - +25.3, +215.6, +285.0
     - +28.6, +211.1, +281.6
   * - hold func SS, TT, FF (ps)
     - +5.2, +3.2, -15.1
     - +11.3, +10.6, +5.4
   * - WNS shift SS (ps)
     - +663.5
     - +664.0
   * - slew misses (data, SS), unbuffered ports
     - 111, 15
     - 0, 0
   * - clock pin slew at TT (ps), pins over 60
     - 257.2, 92
     - 250.6, 92
   * - latest port register after the mean at SS (ps)
     - 53.6
     - 54.1
   * - skew within clk over the registers, SS / FF (ps)
     - 
     - 136.0 / 128.8
   * - SLVT share of logic cells
     - 
     - 10.5%
   * - static IR drop
     - 2.50%
     - 2.50% (17.5 mV)
   * - power (workload at TT)
     - 100.0 mW
     - 100.0 mW, 66.7 mW of it the macros' estimates
   * - DRC beyond the stock classes, router violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 70,625, 10,173 um2
     - 71,054, 10,205 um2

The project's own checks gave: stall and broadcast slack passes with no exception over those paths (worst
setup +141.1 ps into the clock-gate enables, worst hold +10.3 ps on the channel word stage), the scan shift
passes through all 17 chains, the four-state simulation finds no unknown control output after reset, the
floorplan check passes on the routed database, and the hand-off check passes on every view. The layout
figures script fails on skew within clk, 136.0 ps at SS against 80, with the latest sinks behind the egress
gate and the earliest in the port sideband line.

Still open, each in the pending list: clock pin slew and the two late port registers (``clocks``), skew
within clk, the trunk, the lane order, the merged ready copies and the current map for integration.
