Fixes after the first sign-off
==============================

The ``15_fixes`` stage works on the routed database of the ECO stage. It extracts in a session of its own,
makes its changes, legalizes, reroutes only the nets that the changes touched (a cell that moved or changed
master or orientation, or a net whose pins changed) and refills the rows.

First version
-------------

The first version also changed the clock tree. It removed the branch delay ahead of 11 leaves that drove a
register more than 40 ps after the mean at SS, and moved the far sinks of 22 leaf nets with more than 50 ps of
slew at SS to a BUFx8 of their own at their centre. The touched nets (2,592) routed to 0 violations, but::

    func slow  setup WNS    -39.1 ps  TNS      -88.0 ps  hold WNS    -15.5 ps
    func fast  setup WNS    273.8 ps  TNS        0.0 ps  hold WNS    -70.3 ps

The sink list of ``all_registers -clock_pins`` holds clock gates and macro clock pins as well as flip-flops.
The split moved the transmit macro's clock behind a new buffer at the end of a long wire, and hold into
``transmit.macros[0].store.memory`` fell to -70.3 ps at FF, while the reset synchronizer, also split, launched
later into the egress gates' enables (-39.1 ps at SS). Hold repair had run before routing, when the new nets had
no parasitics.

Second version
--------------

The clock changes were taken out, so the stage buffers ``scan_out``, repairs slew and hold on the extracted
wires and reroutes (1,804 nets, 0 violations). Run 10 gave WNS +28.6 ps at SS and hold -19.7 ps at FF, the
misses now on scan links into ``ports.tx_count``, whose leaf is the latest in the tree. Sign-off's electrical
check passed, with no slew miss and every port buffered, but two of the ``scan_out`` nets had kept their
port's name once the port moved to the buffer. The netlist then aliased the inner net to the port::

    OPEN  structure    fail loop: 2 combinational loops not listed ...: (scan_out_6_buffer), (scan_out_7_buffer)
    OPEN  equiv        fail registers: 1 of 12131 registers' next states differ from the synthesised netlist

and the gate-level bench failed on the final netlist.

Third version
-------------

The stage renames such an inner net before the port moves, and a second stage (``16_hold``) repeats the
slew and hold repair with a 20 ps margin, because hold moved by up to 30 ps when the touched nets were routed.
Clock pin slew and the two late port registers stay open, with the cause given in run 7. Its figures and
sign-off run are run 11 in the run table.
