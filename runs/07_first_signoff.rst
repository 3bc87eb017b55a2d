First whole sign-off
====================

``signoff run signoff/precoder_node.toml -j 8 --record`` ran on the routed database of commit 7bf3edb
(``14_eco`` stage, final database written at 02:12) and took about 10 minutes. Every check ran. Apart from
pending rows that had nothing left under them, the run failed only in slack, clocks and electrical::

    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.01512 ns (at least 0), buffer.macros[0].store.write_data[56]_reg/QN to
            buffer.macros[0].store.memory/wdata_in[56]; 19 of 25113 endpoints miss
    OPEN  clocks       12 of 16 items passed
            fail port_skew/func/SS/clk: 0.053555 ns (at most 0.05), ports.tx_count[25]_reg/CLK at 0.5425,
            mean 0.4889; 2 of 525 port registers over
            fail slew/func/TT: 257.15 ps (at most 60), registers.discard_copy[4]_reg/CLK; 92 of 12131 pins over
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 111 pins over; worst channels.macros[0].store.write_data[42]_reg/D 0.5105 ns
            fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], ...

Gate-level simulation, equivalence, the RTL match, structure, crossings, placement, macros, grid, routing,
antennas, power, IR, DRC, LVS, corners, parasitics, SDC, constraints and exceptions passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS func SS, TT, FF (ps)
     - +25.3, +215.6, +285.0
   * - hold func SS, TT, FF (ps)
     - +5.2, +3.2, -15.1
   * - power (workload, TT)
     - 100.0 mW, of which 66.8 mW in the macros' estimates
   * - static IR drop
     - 2.50% (17.5 mV), feed points at the M8 crossings
   * - DRC, router violations
     - 0 (21,966 markers of the stock classes), 0
   * - core, die
     - 311.85 x 89.10 um, 314.01 x 91.26 um
   * - cell area, utilization
     - 10,173 um2 placed, 57.7% with the macros
   * - wire
     - 468,172 um, 631,079 vias

Causes and fixes
----------------

The hold misses came from the full reroute of the ECO stage (run 6). The clock pin slew misses sit on 20 leaf
nets whose far registers hang on long wires, the worst a pclk leaf that drives 17 registers and 39 fF, with 86
ps of wire delay and 259 ps of slew at SS into ``registers.discard_copy[4]_reg``. The two late port registers
are behind the egress gate, after a chain of three branch delays that were sized on placement estimates. The
data slew misses are long nets to the residual buffer and channel macros' write registers. The scan chains end
on their ports straight from a flip-flop. The ``15_fixes`` stage (runs 9 and 10) adds a buffer at each ``scan_out``,
removes the branch delay ahead of each leaf that is more than 40 ps late, moves the far registers of every leaf
with more than 50 ps of slew at SS to a buffer of their own, repairs slew and hold on the extracted wires and
routes the touched nets again.
