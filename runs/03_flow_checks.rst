Checks of the flow seen to fail
===============================

Each check that the flow or CI makes on its own was run once on a deliberately broken input, in a scratch
clone with its own build folder, to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - unconnected supply pin (global stage)
     - ``6_taps.odb`` with its global-connect rules removed and one cell's VDD disconnected
     - ``global: 5939 supply pins unconnected, first scaler...z[42]_reg_211/VDD``, stage failed
   * - unconstrained endpoint (global stage, ``check_setup`` in ``func``)
     - the real design before the filter for open scan inputs was added
     - 12,133 unconstrained SI pins and the two reset synchronizer inputs reported, stage failed
   * - constraint that matches nothing (global stage)
     - ``set_false_path -to [get_ports no_such_port]`` added to ``constraints/func.sdc``
     - first passed, because grep refused the log as its own output; after the fix
       ``[WARNING STA-0366] port 'no_such_port' not found``, stage failed
   * - floorplan and scan check (``scripts/check_floorplan.tcl``)
     - a placed copy with a channel macro turned R90, a residual buffer macro moved and two pins swapped
     - five ``MISS`` lines and exit 1

The unconstrained-endpoint check lets through only the SI pins of the scan flip-flops, which stay open until
the chains are stitched, and the first stages of the two reset synchronizers, whose asynchronous inputs are
bounded by ``set_max_delay`` and judged by sign-off.

Checks of the final layout and netlist
--------------------------------------

Each of the project's checks of the final layout was also seen to fail on a broken input, on the global-route
or the final database.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - routed layers (``scripts/check_floorplan.tcl`` on ``final.odb``)
     - a copy of the final database with ``ring_in_ready`` rerouted on M8
     - ``MISS ring_in_ready is routed on M8``, exit 1
   * - scan shift (``scripts/scan_shift.py --faults``)
     - a chain report with one length raised and one without chain 16; a netlist with two cells of a chain
       exchanged in the report, one SI tied low, two SI nets swapped and one SI driven unknown
     - both reports refused before simulation, and exactly the four faulty chains fail
   * - four-state simulation (``scripts/four_state.py --faults``)
     - the same run without any reset
     - unknown values on eight control outputs and a channel-load time-out
   * - layout figures (``scripts/layout_figures.tcl``)
     - the SLVT limit set to 10%; a database with the first leaf clock buffer removed
     - "SLVT share is 11.4%, above 10%"; "6 of 12139 sinks receive no clock"
   * - stall slack (``scripts/stall_slack.tcl``)
     - an SDC with a false path, a multicycle path and a max delay over the groups; ``scaler.step*_reg`` renamed
     - each exception named against its groups; "step_stage matches 0 sources and 96 endpoints"
   * - hand-off views (``scripts/check_handoff.py``)
     - a LEF without ``tx_data[5]``; the FF Liberty deleted; an FF model written with both corners loaded
     - a missing port, a missing corner, and FF clock-to-output above SS at 18 points
   * - IR feed points (``scripts/power_sources.py``)
     - a database without VDD, a wrong strap pitch, a point off its strap
     - each stops with exit 1

The scan shift and four-state faults are part of the scripts (``--faults``). The other broken inputs were made
by hand in scratch folders and are not kept.
