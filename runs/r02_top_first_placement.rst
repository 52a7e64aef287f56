R2: first placement of the top
==============================

The top was placed with the placed bank's abstract and timing views, the
spine units fenced south, middle and north in the order of the data, on a die
of 170.0 x 1,078.4 um. Synthesis gave 25,590 spine cells (plan 17,000) and
5,272 flops (plan 5,600).

The wire estimate decided the first result. With the kit's average of all
layers, repair spaced small buffers about 20 um apart and the placed worst
slack read -391 ps; with M4/M5 resistance and capacitance it read -125 ps,
and a global route of the same placement agreed (-121 ps). The flow keeps the
M4/M5 estimate.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - lane SN report into ``win_scan``
     - -156
     - 477 um and 12 levels after a mux in ``lane_in``
   * - crossbar register into banks 6 and 7
     - -131
     - about 1,000 um of wire, poorly buffered
   * - bank 0 delivery into ``dlv_arb``
     - -105
     - 900 um and 12 to 17 levels of arbitration
   * - ``mac_desc`` into ``lane_in``
     - -89
     - 12 to 16 levels of checks after the 590 ps input delay
   * - bank 7 MBIST result into ``csr`` read data
     - -63
     - 31 levels

Timing repair judged the target out of reach in its first session and took
its changes back; a second and third session on its own output reached
-84.8 ps and -23.6 ps. The ``csr`` path was fixed by giving the MBIST result
selection a cycle of its own (commit a13d1b5). The others are open.
