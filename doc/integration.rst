Integration notes
=================

``precoder_node`` is placed eight times, the instances stacked north to south and abutting on their long
north and south edges, which carry no pins. The die is 314.01 x 91.26 um. Every second instance is mirrored
about its vertical axis (orientation FN), which keeps the gate direction of the FinFET cells. The east edge of
one instance then faces the same side of the stack as the west edge of the next, and each ring hop runs along
that side over about one instance height, from ring out at the north end of the east edge to ring in at the
north end of the next west edge. Without the mirroring the hop would have to pass around the stack, because
the top can route nothing over an instance.

Pins
----

Signal pins are on M4 and M6 at the die edge, 0.4 um deep. The table gives the groups from north to south,
and ``handoff/precoder_node_pins.txt`` lists every pin with its edge, order, layer and centre, in the order of
``flow/pin_order.tcl``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, north to south
     - y (um)
   * - west
     - ``ring_in_ready``, ring in (``ring_in_valid`` to ``ring_in_data``)
     - 89.68 to 46.24
   * - west
     - ``rst_n``, ``clk``, ``pclk``, ``presetn``
     - 45.90 to 45.13
   * - west
     - APB (``psel`` to ``pslverr``)
     - 44.89 to 25.74
   * - west
     - ``scan_enable``, ``scan_in``, ``scan_out``
     - 25.55 to 17.36
   * - west
     - ``channel_ready``, channel load (``channel_valid``, ``channel_data``)
     - 17.15 to 1.60
   * - east
     - ``ring_out_ready``, ring out (``ring_out_valid`` to ``ring_out_data``)
     - 89.68 to 44.70
   * - east
     - ``tx_ready``, transmit out (``tx_valid`` to ``tx_data``)
     - 44.37 to 1.60

Ring neighbours
~~~~~~~~~~~~~~~

Each neighbour drives its ready from a register and registers the ready that it receives, and must take up to
two beats after it lowers its own ready. Transmit vectors carry their index (``tx_index``), so the IFFT can
place each one by its subcarrier and see a lost vector.

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other. From release 1.2 the crossings
between them hold at any ratio of the two clocks, so ``clk`` may run from a reference or a test clock slower
than ``pclk`` while the PLL locks, and firmware may load channels then. Release 1.1 needs ``clk`` to run at
least three times as fast as ``pclk``, and no ``LOAD_START`` in the first two ``pclk`` cycles after ``pready``
rises. The chip tree ends at each clock
pin, and the insertion delay from the pin to the block's registers and macros is in the timing models as the
minimum and maximum clock tree path, with the 5% on-chip variation of the block's constraints.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Insertion at SS (ps)
     - Insertion at FF (ps)
   * - ``clk``
     - west, y = 45.61 um, M4
     - 224.2 to 400.7
     - 159.0 to 258.0
   * - ``pclk``
     - west, y = 45.37 um, M4
     - 45.1 to 52.6
     - 29.0 to 33.8

The figures are those of the rising edge in the models of release 1.1 (run 28); release 1.0's were
214.4 to 388.8 ps at SS and 153.8 to 262.6 ps at FF for ``clk``. The low end of ``clk`` is the eight macros,
whose clock pins the block drives about 110 to 145 ps ahead of its registers on purpose (hold into the
macros, see the specification's clock structure); the registers arrive within 34.1 ps of each other at SS
and 32.0 ps at FF on the extracted design. The range also holds the 5% on-chip variation.

Resets
------

``rst_n`` must be held low for at least 64 ``clk`` cycles and at least 5 ``pclk`` cycles, and ``presetn`` for
at least 4 ``pclk`` cycles (64 ns and 40 ns in ``func``). Either may be applied alone. At power-up both are
applied with both clocks running, and ``presetn`` must rise at least 4 ``clk`` cycles plus 2 ``pclk`` cycles
after ``rst_n`` falls, so that the APB block has seen the compute domain's reset. Each reset is asynchronous
at its pin and passes a two-flop synchronizer in its own domain, so the synchronized reset follows the pin by
two to three cycles of its clock at both edges. Release 1.1 asks 64 ``clk`` cycles of ``rst_n`` and relies on
its ratio of the clocks for the rest.

Register access sequences
-------------------------

Arming a load
~~~~~~~~~~~~~

``LOAD_CONFIG`` is written with the first group and the group count, and any value is then written to
``LOAD_START``. An accepted start completes without ``pslverr`` and sets ``STATUS.load_busy`` at once. The
bit stays set until the node has drained the sweeps ahead of the load, taken every word and released the
pipeline. The words are fed on the channel load port as ``channel_ready`` takes them while the bit is set, and
software polls ``STATUS`` until it reads 0 before it arms the next load. A start answered with ``pslverr`` has armed nothing. ``LOAD_CONFIG`` can be rewritten during a load and serves
the next one.

Reading counters
~~~~~~~~~~~~~~~~

Each read returns the latest copy of the four counters, which is at most 12 ``pclk`` cycles plus 8 ``clk``
cycles old (128 ns in ``func``), except that the first copy after a ``pclk`` reset can be older by the
length of that reset. All four come from one
copy, but reads in successive transfers can come from successive copies.

Around resets
~~~~~~~~~~~~~

After ``presetn`` rises, a transfer waits on ``pready`` for two to three ``pclk`` cycles, and every register
reads its reset value but ``STATUS``, which follows the compute domain throughout. While
``STATUS.compute_reset`` is set, the counters read zero, a pending load request is dropped and ``LOAD_START``
is refused. A reset of the ``pclk`` domain leaves the load handshake alone: a start accepted before it is
loaded, and ``load_busy`` stays set until the load has ended.

Power
-----

``VDD`` and ``VSS`` are pins on the block's vertical M7 straps, 0.544 um wide, from y = 1.071 to 90.189 um.
The chip grid feeds them with its M8 straps, taken as every 10.8 um from y = 2.08 um, so each strap has nine
feed points and each net 261. ``signoff/power_sources.toml`` lists the feed points, and sign-off's IR
analysis feeds the block there and nowhere else.

.. list-table::
   :header-rows: 1

   * - Net
     - M7 straps
     - Centres (um)
   * - ``VDD``
     - 29
     - x = 2.944 + 10.8 k, k = 0 to 28
   * - ``VSS``
     - 29
     - x = 2.080 + 10.8 k, k = 0 to 28

The block's share of the chip's IR budget is a static drop of 3% of the supply on each rail, counted from the
feed points, so the chip grid must bring the supply to the M8 crossings within the rest of the chip's budget.

.. list-table::
   :header-rows: 1

   * - Figure at TT, workload
     - Value
     - Source
   * - power
     - 95.5 mW, of which 66.7 mW in the macros
     - ``make handoff``, run 28
   * - power at sign-off
     - 95.7 mW, of which 66.8 mW in the macros
     - sign-off, run 28
   * - current through the feed points
     - 136.4 mA on each net at 0.70 V
     - ``make handoff``, run 28
   * - worst static drop, ``VDD`` and ``VSS``
     - 17.1 mV (2.44%) and 17.6 mV (2.51%)
     - ``make handoff``, run 28

Release 1.0 (run 17) drew 97.9 mW in ``make handoff`` and 98.1 mW at sign-off, with 139.8 mA on each net;
release 1.1 takes 2.4 mW less in the block's cells, with the same macro figures.

The power comes from the bench's workload run (``+test=workload``) on the final netlist, simulated without
delays by ``scripts/workload_saif.py``, whose SAIF gives the activity of every pin. ``scripts/current_map.tcl``
reads it with the extracted parasitics and the ``func`` constraints at TT, adds the specification's macro
power (4 mW for each ``fakeram_256x64`` and ``fakeregfile_128x64``, 6 mW for each ``fakeram_256x128``) and
solves each net with the feed points as its only sources. The current map
``precoder_node_current.csv`` gives the current drawn at each feed point, one row for each net and point
(``net``, ``layer``, ``x_um``, ``y_um``, ``current_ma``), and both nets add up to the block's power. Each
feed point is moved to the nearest node of the solver's strap, at most 0.43 um away.

Keep-outs
---------

The abstract obstructs M1 to M7 and the threshold-voltage layers over the whole die outline, pin layers
included, so the top places and routes nothing over an instance below M8. M8 and M9 belong to the chip grid.
A solid obstruction was chosen over an abstract of the block's own shapes, which would leave gaps for the
top's router without the spacing context of the wires around them. The block's supply metal stays inside the
core, at least 1.07 um from the die edge, so abutting instances share no rail and are joined only by the chip
grid.

Hand-off
--------

``make handoff`` makes the views from the final database into ``build/flow/handoff`` and checks them with
``scripts/check_handoff.py``. The abstract, both timing models and the pin order are also kept in
``handoff/``, each beginning with a line that names its generator, and sign-off checks that they equal the
views just built.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - layout
     - ``precoder_node.gds``
     - copied from the flow's final GDS
   * - abstract
     - ``precoder_node.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/handoff.tcl``
   * - pin order
     - ``precoder_node_pins.txt``
     - ``flow/handoff.tcl``, from the database's pins
   * - netlist
     - ``precoder_node.v``
     - ``write_verilog``, with tap, decap and filler cells left out
   * - parasitics
     - ``precoder_node_SS.spef``, ``precoder_node_FF.spef``
     - OpenRCX with the platform's extraction rules
   * - timing models
     - ``precoder_node_SS.lib``, ``precoder_node_FF.lib``
     - ``write_timing_model`` in ``flow/handoff_model.tcl``, in a session of its own for each corner
   * - constraints
     - ``precoder_node.sdc``
     - ``write_sdc`` of the ``func`` constraints as signed off
   * - model constraints
     - ``precoder_node_SS.model.sdc``, ``precoder_node_FF.model.sdc``
     - ``write_sdc`` in each model's session
   * - power and current map
     - ``precoder_node_power.txt``, ``precoder_node_current.csv``
     - ``scripts/workload_saif.py`` and ``scripts/current_map.tcl``

GDS, netlist, SPEF and the current map are not kept in the repository. To renew the kept views after a run,
the four files are copied from ``build/flow/handoff`` to ``handoff/``.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Supply
     - Temperature
   * - SS
     - ASAP7 SS NLDM, LVT, RVT and SLVT
     - 0.63 V
     - 100 C
   * - FF
     - ASAP7 FF NLDM, LVT, RVT and SLVT
     - 0.77 V
     - 0 C

The kit has one set of extraction rules, so both SPEF files contain the same parasitics.

Timing models
~~~~~~~~~~~~~

Each model is written with its own corner loaded alone, because with both corners loaded the FF model takes
the SS clock-to-output and hides hold misses at the top. The models are made from the ``func`` constraints
with three changes:

* The inputs have no driving cell, because ``write_timing_model`` counts it into every arc, the clock
  insertion included.
* The clocks have no uncertainty, which the top adds for its own clocks.
* ``scan_enable`` is left free, so that the scan paths keep their arcs.

The on-chip variation derates of the ``func`` constraints (5% on every cell and net, 10% on the macros)
are kept inside the models, so the top must not derate the block's cells again.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs
   * - ``clk``, ``pclk``
     - minimum and maximum clock tree path (insertion delay)
   * - every other input that reaches a cell
     - setup and hold to its clock
   * - ``rst_n``, ``presetn``
     - setup only, since their hold check is false
   * - every output
     - clock to output
   * - ``prdata``, ``pslverr``
     - also combinational from ``psel``, ``penable``, ``pwrite`` and ``paddr``
   * - ``paddr[1:0]``, ``pwdata[7:5]``, ``pwdata[31:13]``
     - none, since they reach no cell
   * - ``VDD``, ``VSS``
     - none, written as plain input pins

The arcs of ``scan_enable`` are single-cycle. The top must give it the block's own exceptions, a multicycle
of 10 for setup and 9 for hold to ``clk`` and a false path to ``pclk``.

Constraints
~~~~~~~~~~~

``precoder_node.sdc`` holds the ``func`` mode as signed off, with its clocks, uncertainty, driving cell and
load, derates, port budgets and exceptions. Each port budget counts from a register whose clock arrives near
the mean of its clock and names that register's clock pin as its reference pin, so the budgets apply with the
netlist and SPEF rather than with the timing models. The ``shift`` mode is not written as a view.

Limits of the views
-------------------

The three macros have a typical view only (0.7 V, 25 C), which serves both corners with a cell derate of 0.90
early and 1.10 late, and their power is Liberty's typical figure plus the specification's estimate. Every
timing figure that rests on a macro, the power, the current map and the drop are therefore estimates. The
activity comes from a simulation without delays, so glitch power is left out, and the map is static, with
no current density or dynamic drop. The feed points follow an assumed chip grid (M8 every 10.8 um from
y = 2.08 um), so the map must be made again if the chip grid moves its straps. When the source database has no detailed routing, ``flow/handoff.tcl`` writes no SPEF, the models rest on
global-route estimates, and the check fails.
