R6: the top's long paths fixed in the RTL and the floorplan
===========================================================

R2 placed the top at -156.4 ps. Each of its worst paths was fixed at its
cause, and the result was judged on global routes as well as at placement.

.. list-table::
   :header-rows: 1

   * - path
     - R2
     - placed
     - global route
     - fix
   * - lane SN report into ``win_scan``
     - -156
     - +176
     - +74
     - report driven from registers of its own
   * - crossbar register into banks 6 and 7
     - -131
     - +183
     - +88
     - crossbar lane registers in the middle fence
   * - bank 0 delivery into ``dlv_arb``
     - -105
     - > +212
     - +130
     - round-robin mask, both candidates selected before the port choice
   * - ``mac_desc`` into ``lane_in``
     - -89
     - +150
     - +148
     - checks registered after the entry, carry tree for the length check
   * - bank 7 into crossbar credit
     - -78
     - > +212
     - > +165
     - both credit outcomes computed ahead of ``seg_credit``

The M4/M5 wire estimate read 83 to 97 ps faster than global routes on the
long bank paths, because the router leaves about a third of that wire on M3.
Repair now keeps an 80 ps margin, which alone took global-route slack from
+0.9 to +35.4 ps. Forcing long nets onto M6 and M7 made it worse (-140.9 ps),
since the router still left 16 to 30% of them on M3.

Result: worst placed setup +127.9 ps with TNS 0 (register-file write data in
``win_scan``), +49.7 ps on global routes (bank outputs into
``status_build``'s gap capture). Global route showed 473 cell edges over the
adjusted capacity at the middle fence, all with free tracks. Hold is not
judged before the clock tree.
