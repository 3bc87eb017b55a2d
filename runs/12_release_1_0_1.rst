Release 1.0.1: hand-off models in a fixed order
===============================================

Second clean rebuild of release 1.0, run 19
-------------------------------------------

A second ``make signoff`` from a fresh clone of commit 58ca39f (the release 1.0 README; design files as
d1d44a8), with an empty build folder and the lock in place, rebuilt every stage in 163 minutes on 8
threads and ended::

    FAIL  rebuilt      3 of 4 items passed, 1 s
            fail handoff/precoder_node_FF.lib: 12 entries differ from build/flow/handoff/precoder_node_FF.lib: precoder_node/scan_enable/timing/related_pin (pclk against clk), precoder_node/scan_enable/timing/rise_constraint/values (4.46212 against 155.48553), ...
    SIGNOFF FAIL precoder_node (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every other check passed, ``record`` passed 19 of 19 with every figure equal to run 17's, and ``make
checks`` passed. The built FF model held the same four ``timing()`` groups on ``scan_enable`` as the
committed one (hold and setup against ``clk``, hold and setup against ``pclk``), in the other order: the
committed file listed the ``pclk`` groups first, the rebuilt one the ``clk`` groups first. The SS model
matched in that run. The design did not change between run 18, which passed, and run 19; so the statement
of run 18's record that the flow repeats exactly held for the figures, not for the text of the models.

What sets the order
-------------------

OpenSTA's source is not on this machine, so the writer's code was not read. A probe with the installed
``sta`` (``write_timing_model`` on two flip-flops, one on ``clk`` and one on ``pclk``, both capturing one
input constrained against both clocks; ASAP7 RVT FF views) gave, in separate processes:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Order of the input's groups
   * - ``clk`` created, then ``pclk`` (six runs)
     - ``clk``, ``clk``, ``pclk``, ``pclk`` every time
   * - ``pclk`` created, then ``clk`` (three runs)
     - ``pclk`` first every time
   * - a third clock created, ``clk`` created, the third clock deleted, then ``pclk`` created (three runs)
     - ``pclk`` first every time

So the order is neither by name nor by creation: in the third case ``pclk`` is made last and still comes
first, where it can take the memory that the deleted clock left. This fits a container of groups keyed by
the clock's address in memory, which any difference in what a session allocated before its clocks can
reorder (a longer build path in a fresh clone, another order of library reads). The same probe on the
release build is given below. The values of the groups do not depend on it.

The fix, commit 108603c
-----------------------

``flow/handoff_model.tcl`` now passes the written model through ``flow/liberty_order.tcl``, which puts the
``timing()`` groups of every group that holds them (each pin, and each bus) in one stated order: by
``related_pin``, then ``timing_type``, ``timing_sense`` and ``when``, in dictionary order (``paddr[2]``
before ``paddr[10]``), and last by the whole text of the group. Each group goes back into one of the places
that timing groups held, so every other line keeps its place, and the script stops unless the ordered text
holds exactly the lines of the written one. The committed SS and FF models were put in this order by the
same script (``tclsh flow/liberty_order.tcl IN OUT``), with no value changed; the release run below
rebuilt them from the final database and ``rebuilt`` compared them.

Checked by hand on the committed FF model: the model with the ``clk`` and ``pclk`` groups of
``scan_enable`` swapped, ordered, equals the committed model ordered; a model cut off in the middle of a
group makes the script stop with an error.

The other committed views: the LEF is written by ``write_abstract_lef`` from the database's own lists of
pins and shapes, and the pin order by ``flow/handoff.tcl`` from the same list of pins, sorted by position
along each edge; neither goes through a container keyed by a clock. Both matched in runs 17, 18 and 19 and in the release run.

Release run, run 20
-------------------

``make signoff`` ran from a fresh clone of commit 108603c with an empty build folder, on 8 threads pinned
to eight cores while trials of release 1.1 ran on the other seven: 194 minutes in all, 170 of them in the
flow's stages. Sign-off gave::

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

with ``rebuilt`` passing 4 of 4 (LEF, both models and the pin order equal to the committed ones) and
``record`` passing 19 of 19 (every figure equal to run 17's, and so to run 18's). ``make checks`` passed all
five checks (layout figures, stall slack, scan shift, four-state simulation, floorplan check on the routed
design), with the same layout figures as run 18 (skew within ``clk`` 44.1 ps at SS and 42.4 ps at FF).
``signoff run signoff/precoder_node.toml --release`` on that build ended::

    SIGNOFF PASS precoder_node: 30 passed; not applicable: frozen, antenna, levels, faults

Models written twice
--------------------

From run 20's final database and SPEF, ``flow/handoff_model.tcl`` ran twice for each corner, in four
separate processes, each into a build folder of its own (the final database and SPEF linked in). The two
SS models are identical, the two FF models are identical, and each equals the committed model of its corner
byte for byte.

The probe of the order was repeated on this database: ``write_timing_model`` at FF with the hand-off
constraints, once as the flow reads them and once with an extra clock made and deleted before them. Both
raw models list ``scan_enable``'s ``pclk`` groups first, the order of the committed release 1.0 model and
the other one than run 19 built; so on the full design that change of allocation did not move the order,
and which session state moved it in run 19 is not known. Both ordered models are identical, with the
``clk`` groups first.
