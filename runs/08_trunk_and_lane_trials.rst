Trunk, lane order and held clock nets
=====================================

Three trials ran on a branch of their own beside the main flow, which was not landed, from the same
synthesized netlist. None was taken into the main flow, and the trunk along the lane zone and the lane order
stay open.

Lane order
----------

The placer's regions are fences that no other cell may enter. Three full-height regions over the lane zone,
one for each lane, stopped global placement with GPL-0301 (utilization 400.9%), because the scheduler, the step
scaler, the buffers and the ports need the lane zone too. Seeding each lane's cells over its third of the zone
and letting the placer go on from there (``global_placement -skip_initial_place``) put the lane centroids west
to east, though the lanes still overlap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main flow, run 2
     - Seeded lanes
   * - lane 0, 1, 2 mean x (um), inner-product halves
     - 214.6, 162.0, 127.8
     - 140.2, 172.5, 225.9
   * - lane 0, 1, 2 span of the update halves (um)
     - 79.7 to 242.0, 91.6 to 257.8, 122.3 to 265.1
     - 94.0 to 189.3, 112.9 to 208.3, 184.6 to 261.3
   * - placement WNS SS (ps)
     - +155.8
     - +141.6

Trunk
-----

A trunk of BUFx16f buffers along the middle of the strip (root at the west edge, a repeater, a centre buffer,
two quarter buffers and four taps at 94.1, 149.4, 204.6 and 259.9 um) took every clk sink by nearest tap, and
``clock_tree_synthesis -clk_nets`` built the tree below the taps and below every clock gate. The taps took 849,
36, 15 and 17 sinks, because the ungated sinks of clk are mostly the clock gates and port registers of the
west. Gated branches were not balanced by the tool, the stage's own balancing needed 3,528 delay buffers, the
register arrivals spread over 86 ps before repair, and hold repair then stopped with RSZ-0060 (maximum buffer
count). The script is kept in the run's folder only.

Held clock nets
---------------

After the first detailed route the skew measured on global-route estimates was 105 ps, against 44 ps on
placement estimates after the tree. The late leaves sat behind a wire buffer that repair had put into the
tree (``wire6485``, BUFx16f) and behind branch delays whose wires grew when legalization moved cells. The trial
kept every clock net from repair (``setDoNotTouch``) and every tree cell in place once legal, first with a
buffer every 40 um as well. The spread over the clk registers at SS after the tree rose to 162.7 ps with the
buffer spacing and 137.8 ps without it, against 44.2 ps in the main flow, because legalizing the 1,987 branch
delays of the seeded placement moved them. The routed database of this trial showed hold of -225.9 ps at SS
after the ECO stage, which was not examined further.
