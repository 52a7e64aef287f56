R1: first synthesis and placement of the bank
==============================================

The bank was synthesized at full size with ``INTERVALS`` = 8, the planned
value and the top of the accepted range, and placed with its macro column on
the outer edge and every pin on the spine edge.

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis
     - after clock gates on the two FIFOs
   * - cells
     - 15,765
     - 14,297
   * - flops
     - 3,996
     - 4,004
   * - clock gates
     - 0
     - 15
   * - SLVT share
     - 0.9%
     - 0.5% after placement

The bank is 21 to 28% under the planned 20,000 cells, so ``INTERVALS`` stays
at 8: a smaller value would only move the count further from the plan.
Flops are well under the 5,600 of the plan.

Placed timing with ideal clocks met with +157.8 ps. The 20 worst paths all
run from the input ``dlv_pop`` into the delivery FIFO's head register, which
is the one bank input that is not registered first (the head must change in
the cycle after the spine's pop). They meet the bank's side of the port
budget, so the exception stands and is written in the specification.

Unchecked in this run: clock tree, hold with real clocks, routing.
