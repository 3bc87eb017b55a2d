First synthesis and the lane count
==================================

The RTL at commit 0555c43 was synthesized by ``make synth`` for both lane counts (``LANES=4`` with its own
build folder), with LVT flip-flops and LVT, RVT and SLVT logic at the SS corner.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Cell area (um^2)
     - SLVT share
   * - 3
     - 52,870
     - 7,759
     - 15.4%
   * - 4
     - 61,781
     - 9,054
     - 13.3%

Three lanes come nearer 50,000 cells, so ``LANES`` stays at 3, with four slots and a 16-cycle loop. Both are
within the locked ceiling of 100,000 cells and the 1.5 ratio that sign-off allows over the planned size.

Cell area by unit at three lanes (``build/flow/reports/synth_units.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um^2)
   * - step scaler
     - 9,014
     - 1,302
   * - update lanes (3)
     - 14,652
     - 2,250
   * - product lanes (3)
     - 11,589
     - 1,605
   * - residual buffer
     - 5,531
     - 880
   * - transmit store
     - 5,231
     - 708
   * - egress
     - 2,456
     - 381
   * - channel store
     - 2,347
     - 372
   * - sweep control, counters, APB registers, reset synchronizers, top
     - 2,050
     - 261

The step scaler is the largest single unit. Its sample registers (four slots of eight 32-bit samples) and the
12 x 30-bit mantissa multiply account for most of it. The residual buffer carries 896 sideband flip-flops
beside its three register files, and the transmit store 256 row valid bits.
