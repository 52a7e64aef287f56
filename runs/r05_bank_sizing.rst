R5: bank core sized for 54% on the routed bank, port budgets from measured delays
==================================================================================

R4 finished at 57.2% utilization because the core was sized at 54% before the
clock tree, repair and hold buffers were added. The floorplan now sizes the
core width from the synthesized cell area with scan flops, times a measured
growth of 1.160 (2,496.2 to 2,895.8 um2 in R4), plus the macro area, over
0.54. The core height stays fixed by the macro column.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - die (um)
     - 50.00 x 261.9
     - 52.92 x 261.9
   * - routed cells
     - 18,505
     - 18,678
   * - utilization, cells and macros over the core
     - 57.21%
     - 54.13%

The port budgets were 650 ps from the bank's mean clock arrival, which left
the spine less than the 750 to 850 ps that the top measured for 1,000 um of
spine wire (R2). On the routed bank the worst pin-to-register path takes
210 ps and the worst register-to-pin 199 ps; ``dlv_pop``, which drives the
delivery FIFO's head selection without a register, takes 365 ps. Registered
inputs and all outputs now take 900 ps, ``dlv_pop`` 750 ps, each with 100 ps
held for skew.

Sign-off's timing, placement and routing groups then passed. Setup and hold
in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func, mbist
     - +35.6 / +23.3
     - +100.1 / +16.1
     - +133.5 / +11.1
   * - shift
     - +8,860 / +23.3
     - +8,924 / +16.1
     - +8,958 / +11.1

The worst setup path runs from ``dlv_pop`` into the delivery FIFO. The
check of the routed DEF against 54% +- 0.5 point failed on R4's DEF and passes
on R5's.
