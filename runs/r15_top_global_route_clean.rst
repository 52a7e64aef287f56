R15: the top's global route without overflow
============================================

R14 ended with two places one track over their adjusted capacity. This
record follows the trials from that state to the first global route of the
top that ends with none, at the commit named in the runs table. Every trial
ran the top from synthesis to the end of the global-route stage at four
threads. "Hot" is the share of the die that the router reads as above 100%
of what detailed routing can fill.

What the trials found
---------------------

- **Hold padding.** The hold repair at global route inserted 3,275 to 4,087
  buffers for 17 to 179 failing endpoints: with a margin of zero or more the
  repair also pads every endpoint that meets hold narrowly, against
  coupling that no limit asks for (the repair's own message says so). The
  6 ps margin is now held as clock uncertainty during the repair, whose own
  margin stays at -0.1 ps; the stage then inserted 1,173 to 2,348 buffers,
  for real misses only.
- **Strap columns.** Pairs of M5 straps every 5.4 um left gcell columns with
  14 to 20 vertical tracks against 29 beside them. The straps now stand
  alone, VDD and VSS 5.4 um apart and each every 10.8 um, centred on the
  register files, whose M4 bars they join. Pairs every 10.8 um, or pairs
  every 5.4 um moved by half a pitch, did not help on their own.
- **Crossbar band.** About 1,700 cells of the crossbar's selection logic,
  free of any fence, stood in a band along the middle fence's south edge
  (y 460 to 480 um). They are now fenced with the lane registers that feed
  them and spread over the middle.
- **Bank port clusters.** The last places sat in the first 10 um of the
  spine beside the row 1 banks' cluster of seg_desc, dlv_desc and rxn ports
  (147 ports in 40 um), at the south edge of the middle fence. Soft
  blockages now keep 6 um beside each bank edge free of cells, over the
  whole height.
- **Spine width.** The hot share fell with the width: about 1% at 80 um,
  0.3 to 0.5% at 88 um, 0.0 to 0.1% at 96 um.
- **Stale markers.** The database keeps the markers of the last route that
  overflowed, and a later route without overflow writes those into its own
  report, with a warning. The stage counted them: one trial below (the
  last) ended without overflow and was counted as one place. The stage now
  clears the markers and the report before each route. The logs of the
  earlier trials were not kept, so any of them that ended clean in the same
  way went unseen; the counts below are as the stage gave them.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - places at the end
     - hot
     - setup SS, hold FF (ps)
   * - spine 80 um, M5 pairs every 10.8 um
     - 3
     - 1.1%
     - -8.5, -2.6
   * - spine 80 um, pairs every 5.4 um moved by 2.7 um
     - 7
     - 1.0%
     - not kept
   * - spine 80 um, pairs every 10.8 um, register files 20 um off the channel
     - 5
     - 0.8%
     - -89.4, +9.4
   * - spine 88 um, pairs every 10.8 um
     - 1
     - 0.5%
     - +20.0, +13.2
   * - the same, placement aiming at 85% of routing capacity
     - 2
     - 0.7%
     - +34.4, +11.0
   * - spine 80 um, placement aiming at 85%
     - 6
     - 1.1%
     - +28.1, +8.0
   * - spine 88 um, router seeds 2 and 3 on the same clock tree
     - 8, 1
     - n/a
     - -12.7 and +24.9, -13.2 and +10.9
   * - spine 88 um, single straps, hold margin as uncertainty at global route
     - 5
     - 0.4%
     - +14.4, +12.5
   * - spine 80 um, the same
     - 7
     - 1.0%
     - +31.9, +4.7
   * - spine 84 um, single straps, hold margin as uncertainty in both stages
     - 11
     - 0.9%
     - +30.4, -2.0
   * - spine 88 um, the same, crossbar selection fenced
     - 11
     - 0.3%
     - +40.6, +9.4
   * - spine 80 um, the same
     - 2
     - 0.6%
     - +28.1, +13.3
   * - spine 96 um, the same
     - 1
     - 0.1%
     - +26.6, +2.2
   * - spine 104 um, the same
     - 2
     - 0.0%
     - -45.1, +1.5
   * - spine 96 um, placement density 0.45
     - 1
     - 0.4%
     - +23.9, +4.6
   * - spine 96 um, placement seed 2
     - 1
     - 0.2%
     - +23.4, +12.8
   * - spine 96 um, edge strips over the middle 240 um
     - 1
     - 0.0%
     - -30.3, -4.3
   * - spine 96 um, edge strips over the whole height
     - 0 (counted as 1 from stale markers)
     - 0.1%
     - +21.0, +13.6

Router-only checks on saved designs (routes without timing weights, 7 s
each) gave one to ten places for thirteen router seeds and one to three for
lower layer adjustments, so neither a seed nor a smaller reserve was taken
up. Keeping the nets of each remaining place on M6 and M7 and routing again
did not converge in eight rounds.

The tree keeps the last trial's settings. With them the global route of
the top ends with no overflow, at +21.0 ps setup (SS) and +13.6 ps hold
(FF) in func, and detailed routing followed with 0 violations (R16).
