R19: the top's power grid and scan-port budgets, and its whole sign-off
=======================================================================

R17's whole sign-off of the top failed three checks: ir (10.417% on VDD,
9.484% on VSS, against 2%), sdc (no budget for the scan ports in func and
mbist) and record. R18 tried part of a power-grid fix apart from the main
line. This run puts the fixes on the main line (commits a31b85e and
b37fd42), rebuilds the top from the files of b37fd42, and runs its whole
sign-off with ``--record`` at commit 1c4bdf0, which changed only the
pending list.

Scan-port budgets
-----------------

The functional and MBIST SDCs now give the 36 scan inputs and 36 scan
outputs an outside delay of a quarter of the ``clk`` period (294 ps), and
``signoff/rlcrx.toml`` states the same budget under ``[[timing.port]]``
for func and mbist. With ``scan_en`` and ``test_mode`` held at 0 they
carry no functional data; their shift budget stays the tester's 4 ns.

Half a period (588 ps), as the resets have, was tried first. Global-route
repair then ended at -31.2 ps setup in func and mbist, on the route from
``scan_in[30]`` at the west edge to bank 7's ``scan_in[2]`` (-24.6 ps; the
path needs a period of 1,225 ps), so the budget was halved.

The power grid
--------------

In ``flow/rlcrx/pdn.tcl`` and the floorplan:

- Every stack from M5 to M8 keeps five rows of cuts (``-max_rows 5``), as
  in R18: 5.6 ohm a stack against 14.1 with two. The M6 pads are 0.51 um
  tall, under the 0.64 um of M6.W.2.
- Each register file has M5 stripes of its own, 0.408 um wide, VDD and VSS
  0.6 um apart, every 1.2 um (five a net across the file), in place of the
  spine's two 0.12 um straps over it. Each stripe meets the eleven M4 bars
  of its net and reaches the M8 mesh through stacks of five rows and four
  columns (``VIA56_5_4``).
- The power grid stage stacks a file's stripes only onto M8 straps that
  cross the file itself. In R18 the south file (``u_rf1``) had one VDD
  strap over it and the north file two, which matches their drops there
  (2.62% and 1.80%). The floorplan now moves each file the least distance
  that lets two M8 straps of each net cross it by 0.6 um or more: the
  south file moved 1.296 um toward the channel, the north one stayed. Each
  file now has ten stacks a net.

The power grid stage gave the same ten PDN-0110 warnings of slivers at the
bank edges as before.

The bank's supply pins
----------------------

The top's IR analysis draws an instance's current at the middle of each
rectangle of its supply pins, all tied to one node. ``write_abstract_lef``
gives each of the bank's M5 supply straps as one rectangle, 260.5 um long,
so R17 and R18 put each bank's 38 mA at the middle of its 19 straps of
each net. The drop they measured at a bank pin held the strap's own metal
from its middle to the top's nearest stack, up to 4.1 um of 0.12 um M5
(R17), which is the bank's share, and it rose with that distance from
bank to bank. The bank's cells draw their current from the rails, which
join each strap every 0.54 um along its whole length.

``flow/scripts/abstract.tcl`` now writes the same metal as abutting
rectangles of 5 um (53 a strap, 1,007 a net), the first and last shorter.
The segment ends lie at 0.12 um plus multiples of 5 um from the bank's
origin. The top's M8 straps of each net repeat every 10 um, and the bank
origins stand at 0, 2.16, 4.32 and 6.48 um on that pitch, so at every
bank site the ends keep at least 0.28 um clear of the M8 straps of their
net, and each stack lands inside one segment. The bump stage checks this
on the built grid and stops otherwise:

.. code-block:: text

   bumps: 15808 segment ends of the banks' supply pins lie clear of the M8 straps of their nets

Seen to fail: with bank 2 moved 1 um north in a scratch session, the same
code stopped with ``a segment end of u_bank2's VDD pin at (50.328,
283.280) lies under an M8 strap of its net``. The bank's layout, GDS and
sign-off are unchanged; only its abstract was written again.

This changes how the analysis spreads the current of a bank, not the metal.
Where a figure below differs from R18 at a bank pin, most of the
difference is this change of model.

Global route
------------

Three layouts stopped at global route before this one:

.. list-table::
   :header-rows: 1

   * - change
     - overflow after repair
     - setup at global route
   * - south file moved 1.536 um away from the channel, half-period scan budgets
     - 3 places
     - -31.2 ps (scan port to bank 7)
   * - the same with quarter-period scan budgets
     - 1 place, at (68.4, 483.9)
     - +31.0 ps
   * - four rows in the spine's stacks
     - 8 places
     - -27.5 ps (crossbar to bank 6)

Every overflow lay at the middle fence's south edge (y 483 to 495 um),
beside the segment crossbar, where R10 and R11 had met overflow too; the
south register file stands 20 um above it. Moving the file toward the
channel in place of away from it left that edge as in R17, and the
layout routed with no overflow and +29.3 ps of setup at global route.

Layout and timing
-----------------

Built at four threads in 12 minutes 35 seconds from synthesis: 69,128
cells (5,405 flops, 87 clock gates), SLVT 12.1% of cells, no router
violation. The flow's timer gives func and mbist +7.4 ps setup at SS and
+12.1 ps hold at FF, shift +9.7 ps hold at SS and +13.1 ps at FF.

``make flat-timing scan-shift xcheck-netlist`` passed:

.. code-block:: text

   mode    corner   setup WNS  setup TNS  hold WNS  hold TNS unannotated  worst setup path
   func    slow           7.4        0.0      14.8       0.0          55  u_axi_slave/req_addr[4]$_DFFE_PP_ -> u_csr/ack_rdata[1]$_DFFE_PP_
   func    fast         287.2        0.0       7.5       0.0          55  mac_desc[24] -> u_lane_in0/fresh_malformed$_DFF_P_
   mbist   slow           7.4        0.0      14.8       0.0          55  u_axi_slave/req_addr[4]$_DFFE_PP_ -> u_csr/ack_rdata[1]$_DFFE_PP_
   mbist   fast         287.2        0.0       7.5       0.0          55  mac_desc[24] -> u_lane_in0/fresh_malformed$_DFF_P_
   shift   slow        4709.6        0.0       4.0       0.0          55  scan_lockup_33_0 -> u_axi_slave/req_wdata[18]$_DFFE_PP_
   shift   fast        4820.4        0.0       9.4       0.0          55  scan_lockup_34_1 -> u_axi_slave/s_axi_rdata[15]$_DFFE_PP_
   FLAT TIMING PASS
   SCAN SHIFT PASS
   XCHECK PASS

Every bank budget holds in all eight placements; the least margin is
+28.8 ps (bank 0 output hold at SS), and bank 3's ``dlv_valid`` output
setup, +2.2 ps in R17, has +52.2 ps. Setup has less room than in R17
(+53.2 ps flat): the worst path now runs from the AXI slave to the CSR
block in the middle fence.

Sign-off
--------

``signoff run signoff/rlcrx.toml --record -j 14`` at commit 1c4bdf0, with
the pending list empty, on this build and the bank's R17 build and
sign-off. Excerpts of its lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5631 s
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 6875 s
   PASS  electrical   19 of 19 items passed, 7798 s
   PASS  slack        54 of 54 items passed, 7810 s
   PASS  sdc          30 of 30 items passed, 12422 s
   PASS  power        4 of 4 items passed, 13068 s
   PASS  ir           2 of 2 items passed, 15132 s
           note: static, with ideal supplies: VDD at the 264 points of power.sources; VSS at the 252 points of power.sources
   PASS  routing      6 of 6 items passed, 16443 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rlcrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 4 hours 35 minutes at fourteen jobs. Its slack figures are
+30.6 ps setup and +11.0 ps hold over all modes and corners, and its
power 245.43 mW. The 15 top figures it wrote are in
``runs/signoff.csv``; a later run without ``--record`` compares against
them. The bank's sign-off of R17 stands, since the bank's GDS and RTL did
not change. CI (``.ci/run`` with an empty HOME, in a fresh clone of commit
1c4bdf0) passed in 15 minutes 40 seconds.

IR drop
~~~~~~~

Read from the check's voltage files (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``):

.. list-table::
   :header-rows: 1

   * - point
     - R17
     - R18 (trial)
     - this run, VDD
     - this run, VSS
   * - worst
     - 10.417% (``u_rf1``)
     - 5.83% (bank 7)
     - 1.72% (``u_rf1``)
     - 1.78% (``u_rf1``)
   * - register files ``u_rf1``, ``u_rf0``
     - 10.42%, 10.10%
     - 2.62%, 1.80%
     - 1.715%, 1.645%
     - 1.778%, 1.685%
   * - bank pins
     - 4.3% to 6.5%
     - 3.27% to 5.83%
     - 0.38% to 0.51%
     - 0.40% to 0.51%
   * - spine cell pins: median, 99.9%, worst
     - 0.23%, 2.25%, 3.67%
     - 0.19%, 0.96%, 1.56%
     - 0.18%, 1.04%, 1.56%
     - 0.18%, 0.89%, 1.22%

The register files are now the worst points, 0.2 to 0.3 points under the
2% that the specification gives the top. The bank pins fell by the change
of model above, and by the five-row stacks; their drop is now that of the
mesh under each bank. The worst spine cells (1.56% on VDD at (58.1, 68.9))
lie in the south fence, away from the register files.
