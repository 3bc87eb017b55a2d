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
