R9: the top's clock tree and global route
=========================================

The top was placed again with the crossbar change and the resized bank's
views: worst setup +139.3 ps with TNS 0 on the placement estimate, 67,027
cells, SLVT 18.2% (build/rlcrx at commit 44b8185 and later). The back end was
then run on an equal placement in a separate build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS / FF (ps)
     - TNS (ns)
     - hold SS / FF (ps)
     - other
   * - clock tree and repair
     - -59.7 / -58.9
     - -0.46
     - +10.9 / +6.4
     - 75,092 cells, SLVT 26.8%
   * - global route, before repair
     - -103.5 / -22.9
     - -1.43
     - -61 / -38
     - 707 overflow places
   * - global route, after repair
     - -103.4 / -26.2
     - -1.88
     - +5.5 / +14.3
     - 748 overflow places; the stage stops
   * - test route past the gate
     - -42.2 / -35.6
     - -0.17
     - -3.6 / -8.9
     - 47 router violations, 15 of them shorts

The first clock tree hung the banks on the register tree and padded it to
770 ps. The banks now hang on a trunk of their own, balanced to the 305 ps
insertion delay that their slow views give, and every bank lands within
13 ps of the spine's mean. The clock skew of the spine stays at 192 ps (slow),
mostly on the window scanner's gated branches.

The worst setup paths after global route run from ``scan_in`` to the far
banks' ``scan_in`` pins, which carry half a period of budget in the
functional SDC over about 450 um. Fourteen of the test route's shorts are
signal pins on M5 at the south and north die edges touching VSS straps that
run to the die edge. The overflow sits in the spine's placement around the
middle fence.

Next: constrain the scan ports as shift-mode paths only, stop the M5 straps
short of the die edge, and spread the middle fence before the clock tree.
Nothing was routed in build/rlcrx, so the top has no GDS and no sign-off.
