R11: the spine's global-route overflow, from 1,133 places to a handful
======================================================================

R10 stopped on 1,133 overflow places, made of repair buffers piled at the
fence edges and in the west channel. Reading the placed databases showed the
cause of the piles. The spine's fences are regions of the global placement,
and a cell outside a region is never placed inside it, by global or detailed
placement alike. The timing-driven global placement added about 37,000
buffers of its own (``rebuffer`` cells, +3,253 um2), none of them in a fence,
so they stood on the fence edges. The later repairs then added theirs beside
them.

Each run went from synthesis to global route at four threads, in build
folders of their own, except those marked "route only", which started from
the clock tree of the run named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow places, first route / end
     - setup SS, hold FF at the end (ps)
   * - R10 B
     - (the starting point)
     - n/a / 1,133
     - +12.1, +5.5
   * - A
     - global placement keeps the netlist, fences removed after it, channels beside the banks blocked (soft)
     - 1,298 / 990
     - +14.4, +8.1
   * - B
     - A with the fences' buffers kept and a second, incremental placement to spread them
     - 199 / 121
     - -107.0, +8.9
   * - C, D
     - A with a middle fence of 200 or 280 um
     - 2,946 / 2,939; 3,136 / 2,617
     - n/a; -170.1
   * - E (route only, from A)
     - M4 to M7 keep 15% of their tracks instead of 25%
     - 13 / 74
     - +36.4, +7.8
   * - F
     - spine 80 um, E's layers, a full route again after the repair
     - 1 / 1
     - +21.6, +14.0
   * - G, H
     - spine 80 or 90 um, 25% kept on every layer
     - 246 / 312; n/a / 235
     - n/a; +29.6, +14.0
   * - I
     - F with M2 at 20%
     - 0 / 9
     - +20.7, +14.1
   * - J, K (route only, from I)
     - setup repair of failing paths alone, with M3 at 25% or 20%
     - n/a / 6; n/a / 1
     - -9.5, +13.7; -21.6, +13.3
   * - L
     - I with every cell padded by one or two sites
     - n/a / 10; n/a / 6
     - n/a
   * - M (route only)
     - the second route without timing weights
     - n/a / 16
     - -81.2
   * - N
     - I with cells under each remaining place padded and routed again, three rounds
     - 0 / 9, 2, 3, 12
     - n/a

B spread the overflow away but pulled the lane logic off the south edge
(``mac_desc`` to ``lane_in*/fresh_malformed``, -107 ps). Taller middle fences
made it worse, since the extra height held the scanner's wiring across more
of the spine where about 2,900 nets cross the middle (counted on A's
placement: 512 gap-bus bits of the four south banks to ``status_build``, 256
bitmap and 256 delivery bits, 237 descriptor bits, 272 through-bus bits and
623 of the scanner's own nets). The layers above M3 reach no cell pin in the
spine, and A's global routes used M2 for 7%, M4 for 14% and M6 for 5% of
their tracks, so keeping 15% on M4 to M7 was taken over (E), with 25% kept on
M2 and M3. A wider spine then took the overflow down to single places (F).

Each remaining place is one track over its adjusted capacity, and none lacks
real tracks ("0 edges short of tracks"). They lie at the register files'
west pin edge, 5 um south of the middle fence under the crossbar's per-row
lane selection, and at the mouth of the west channel. The placement-side
fixes (L, N) moved them without removing them, and taking the timing weights
off the last route (M) cost 80 ps. The tree keeps F's settings: spine 80 um,
placement without its own buffers, fences removed after global placement,
soft blockages over the channels, 25% kept on M2 and M3, 15% on M4 to M7, and
a full route after the repair when the incremental one overflows. Run at
commit ea490a9 in the project's build, they gave F's figures again: one
place over, setup +21.6 ps at SS and hold +14.0 ps at FF in func and mbist
(+12.8 ps in shift), 80,159 cells and an SLVT share of 31.0%.

Detailed routing was not started, since the stage stops on any overflow. A
structural cut of the crossing nets would come from the gap bus: at most one
bank answers a gap read, so banks that clear their response when idle would
let the spine merge the 1,024 bits row by row with OR gates. That changes the
bank and was not tried.
