R10: scan port budgets, straps at the die edge, and two attempts at the spine's congestion
==========================================================================================

Three causes from R9 were taken into one set of runs, each from synthesis to
global route at four threads.

The scan data ports had half a period of functional budget, and after the
clock tree the worst paths ran from ``scan_in`` to the far banks' scan
inputs. They now carry no outside delay in func and mbist (commit
b1c007c and its reason in the SDC), and they left the worst lists. The M5
straps now stop short of the die edge under each M5 pin; no supply shape lies
within 0.072 um of an M5 pin afterwards, against 56 before. That was not yet
routed.

Two placement changes were tried against the overflow at the fence edges:

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - A: middle fence 150 um, density 0.45
     - B: middle fence 150 um, density 0.55
   * - setup SS after clock tree and repair (ps)
     - -59.7
     - +17.3
     - +35.0
   * - overflow places, global route after repair
     - 748
     - 1,072
     - 1,133
   * - setup SS / FF, global route after repair (ps)
     - -103.4 / -26.2
     - -64.1 / +182.0
     - +12.1 / +248.0
   * - hold SS / FF, global route after repair (ps)
     - +5.5 / +14.3
     - -23.6 / -10.6
     - +22.4 / +5.5
   * - cells at global route
     - n/a
     - 84,996
     - 79,662

B meets every timing floor of the global-route stage and stops only on
overflow. The overflow is made mostly of repair and clock-tree buffers at the
fence edges and in the channel mouths, which the placement density does not
control: the taller fence moved the piles to its edges, and the lower density
pushed 318 slew buffers into the west channel between rows 1 and 2, where
every west port enters. A third run that cut the rows in that channel went to
2,157 overflow places and -236.6 ps, and was stopped.

Both placement changes were taken back. The settings in the tree are R9's
with the two fixes above, and that combination has not been run to global
route. Next: partial placement blockages over the fence edges and channel
mouths, or padding for the repair stages only, judged at global route.
