R14: the gap-bus merge placed along the spine
=============================================

R13's merge of the gap buses did not shorten them, because its OR gates
belong to ``status_build``, whose cells were all fenced at the north end. At
commit be8b61a the cells between the banks' ``gap_rsp_data`` and
``gap_rsp_count`` pins and the first registers (274 cells) are left out of
the north fence. Counted on the global placement, the nets that cross the
spine fell at every height near the middle:

.. list-table::
   :header-rows: 1

   * - height (um)
     - 474
     - 500
     - 540
     - 580
   * - R13
     - 2,523
     - 2,724
     - 2,989
     - 3,032
   * - R14
     - 2,210
     - 2,538
     - 2,878
     - 2,505

.. list-table::
   :header-rows: 1

   * - figure, top at global route
     - R13
     - R14
   * - demand, all layers
     - 4,095,195
     - 3,642,604
   * - share of the die above 100% of what detailed routing can fill
     - 2.5%
     - 1.0%
   * - overflow places, first route / after repair / end
     - 1 / 52 / 1
     - 3 / 21 / 2
   * - setup SS, hold FF after repair (ps)
     - +25.9, +10.8
     - +40.3, +7.6
   * - cells, SLVT share
     - 78,307, 26.7%
     - 73,190, 29.2%

Two places are left, each one track over: beside the north register file
(100.9, 547.8) and at the mouth of the west channel (59.3, 548.9). The
column at x = 59.3 to 59.9 um carries a VSS strap on M5 with its rail vias on
every row and a stack to the M8 mesh every 10 um, so its edges hold 20 tracks
where the columns beside it hold 29.

Trials from this state, none kept:

.. list-table::
   :header-rows: 1

   * - trial
     - end
     - places left
   * - register files 20 um from the channel instead of 2.16
     - 3 places, all at the west channel's mouth
     - (59.3, 527.8), (53.0, 543.8), (84.4, 544.9)
   * - register files 40 um from the channel
     - 11 places
     - seven of them at (91.8, 477 to 487), under the south register file
   * - 20 um, with the banks' scan data (561 nets) kept on M6 and M7
     - 5 places
     - west third of the middle
   * - the same, with the through bus too (5,868 nets)
     - 15 places
     - the layer change adds vias at every buffer
   * - the banks' 64 scan data ports moved to the west channels of their half (rows 0 and 1, rows 2 and 3)
     - 2 places, setup -58.7 ps
     - (59.3, 508.4) and (102.6, 548.3)
   * - the same, with the register files 20 um from the channel
     - 1 place, setup +19.9 ps, hold +4.0 ps
     - (124.3, 543.2), an edge of 14 tracks at the east channel's mouth

Moving the register files off the channel cleared the place beside them, and
moving the scan ports thinned the west mouth, but each time the last wire
landed on another edge where a strap column meets a channel: the edges with
a mesh via stack hold 14 to 20 tracks against 29 around them. The next step
is to keep the mesh's via stacks and the rail vias out of the strap columns
at the channel mouths, checked against the top's IR budget, or to give the
spine's middle more than one track of slack by moving wires out of it.
