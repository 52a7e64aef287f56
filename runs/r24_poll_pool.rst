R24: conflict drops, the poll pool, and both levels again
=========================================================

Two faults of the window scanner were mended in commit 8b85ecf. A segment
that the bank dropped for a slot conflict or an interval overflow raised
RX_Next_Highest through its lane report but did not mark its bearer for
the t-Reassembly start rule, so a drop above RX_Next_Highest left the
timer stopped and the bearer without a STATUS PDU, polled or not. Polls
judged by their SN waited in a queue of four entries, and once judged the
bearer word kept only its lowest and highest deferred poll and a flag for
others between them. A poll that found the queue full reported at once,
and while the flag was set every move of RX_Highest_Status reported.

The start rule now counts a conflict-dropped verdict as placed, and the
polls stay in a pool of twelve entries, shared by all bearers, until a
move of RX_Highest_Status passes them or RX_Next leaves them behind. Only
a poll that finds all twelve taken still spills to the old form. The bank
is unchanged, so its layout is that of R23 byte for byte.

Testbench
---------

Three cases were written from TS 38.322 sections 5.2.3.2.3 and 5.3.4 and
failed on the RTL before 8b85ecf. The reference model was changed first to
treat a conflict or overflow drop as placed; no expected output of an
earlier case changed.

.. list-table::
   :header-rows: 1

   * - case
     - what it asks
     - failure on the RTL before the mend
   * - ``segments_conflict_start``
     - SN 64 dropped on the slot of SN 0 starts t-Reassembly (ACK_SN 65,
       NACK SN 0 from byte 10 and SNs 1 to 64), also when resent with a poll
     - ``0 STATUS reports by now, the model sent 3``
   * - ``status_poll_many``
     - eight deferred polls in two cycles wait until SN x arrives
     - four early reports with ACK_SN x and no NACK, e.g. bearer 3
       expected ``...a3``, seen ``...03``
   * - ``status_poll_between``
     - polls on SNs 5, 10, 15 give ACK_SN 7, 12 and 21 only
     - an extra report with ACK_SN 8

A first run of sign-off's mutation check on the mended RTL passed its
bars but left three survivors in the pool, each in entry 10 or 11, which no
case reached. ``status_poll_pool`` fills all twelve entries, spills a
thirteenth poll and reuses freed entries; on hand-made copies of the RTL
with each mutant the ``status`` run fails (an extra STATUS of bearer 11, a
missing report for the spilled poll, an entry freed without its report).

The Murphi message model counts a slot conflict as placed for the start
rule; ``make model`` passed its three runs on two threads (13,891,880
states in the main run).

Layout trials
-------------

The pool adds 2,221 cells to ``win_scan`` at synthesis (16,627 to 18,848)
and 158 flops to the spine (5,878). The middle fence then held 24,683
cells instead of 22,510, and the top's global route ended with 8 places
one track over their adjusted capacity, all north-south, in the fence's
first columns beside the west strip (x 57 to 70 um) and along its east
edge. The nets there belonged to the crossbar's west selection logic, the
register block's read multiplexers and the through bus. A count of cell
area by 8 um column showed the scanner spread into the west columns (17%
of their area against 8% on the RTL of R23, which ended its own global
route with none after the reroute, at 0.6% of the die hot).

.. list-table:: Trials to global route on the working build, places of overflow after the reroute
   :header-rows: 1

   * - change from R23's floorplan
     - places
     - setup SS at global route (ps)
   * - none (middle fence 150 um, density 0.45)
     - 8 (13 first, 23 after repair)
     - +23.4
   * - fence 160 um; 170 um
     - 14; 11
     - -4.5; +18.3
   * - density 0.42; 0.40; 0.38
     - 6; 9; 25
     - +32.0; +44.0; +26.8
   * - fence 170 um at density 0.40
     - 6
     - +23.9
   * - eight or ten pool entries instead of twelve
     - 20; 4
     - +35.7; +31.5
   * - 16 um beside the west strip kept free
     - 3, moved to x 74 to 78 um
     - +39.2
   * - 14 um west strip over the fence, whole
     - 14
     -
   * - 8 um beside the west strip at 30% of cells in global placement
     - 0 (2 first, 10 after repair)
     - +38.8

The last was kept (commit bb80522). A blockage both soft and partial is
not valid DEF, so global placement makes it whole once it has placed;
removing it instead left one place, because later repairs then put their
buffers into those columns.

Detailed routing ended with no violation. The project's flat timing then
read -1.2 ps of hold at the fast corner from ``rst_n`` to ``rst_stage``
in every mode, where the layout's own view read +7.4 ps: input delays
count from the mean clock arrival at the bank registers, which the layout
takes from the bank's view (325.7 ps) and flat timing from the routed
bank tree (317.1 ps). The ECO stage now repairs hold from the input ports
to 12 ps in its own view (commit 7e6195c); one register needed it, and
flat timing passes.

Record
------

Sign-off refuses to write the record in a release run. On the working
build of 7e6195c, ``signoff run signoff/rlcrx.toml --record`` ran first
with only the groups that give the main figures (bench, size, placement,
slack, power, routing, constrained and exceptions, 5,662 s at 10 jobs
beside CI at low priority). That run found no report of a whole bank run
under ``build/signoff``, so it counted the banks' power from their Liberty
view alone and read 36.06 mW. The rows it wrote were then lost to a
revert of the file in the working tree and were entered again from the
run's own output, unchanged. The bank's whole run then passed (SIGNOFF
PASS, 29 checks, record 17 of 17), and a run with ``--record --only
power`` counted each bank copy with that run's 26.674 mW: 249.45 mW. The
file was committed as 5401347.

.. list-table:: Top figures of the record, R23 and R24
   :header-rows: 1

   * - figure
     - R23
     - R24
   * - synthesized cells
     - 30,025
     - 32,211
   * - cell area (um2)
     - 9,803.83
     - 10,028
   * - setup slack, SS (ps)
     - +18.6
     - +21.7
   * - hold slack, FF (ps)
     - +11.6
     - +12.9
   * - power (mW)
     - 249.1
     - 249.45
   * - timed endpoints
     - 39,915
     - 40,863
   * - wire length (um)
     - 2,281,340
     - 2,258,770

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3330 s
   setup/func/SS | 0.021687 ns, u_seg_xbar/g_lane[2].held_data[56]$_DFF_P_/QN to u_bank6/seg_desc[56]
   hold/func/FF  | 0.012929 ns, u_win_scan/g_bearer[9].next_q[11]$_SDFF_PP0_/QN to u_win_scan/g_bearer[10].next_q[11]$_SDFF_PP0_/SI
   routing opens | 0 of 81927 signal nets open
   total         | 249.5 mW on the run test=workload, mode func, corner TT

Project checks
--------------

On the same build, every project check passed.

.. code-block:: text

   check_layout: pass utilization 0.5444 of a 50.868 x 259.74 um core, 0.5497 with taps, routed bank within 0.535 to 0.545
   check-vt-mix: pass whole block, top and 8 banks: SLVT 6.04% (13929 SLVT of 230704 standard cells; RVT 41705, LVT 175070), limit 32%
   check-chains: 36 chains, 1010 to 1470 flops, 38222 flops in all (8 banks of 4043 and 5878 in the spine)
   XCHECK PASS
   scan_shift: 36 chains, longest 1470 flops, 2956 shift cycles
   fakeregfile_32x46: 2 macros, worst in +68.4 ps, worst out +447.3 ps
   FLAT TIMING PASS

.. list-table:: Flat timing, ps
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func, mbist
     - SS
     - +44.9
     - +25.7
   * - func, mbist
     - FF
     - +278.0
     - +8.5
   * - shift
     - SS
     - +4,708.3
     - +1.5
   * - shift
     - FF
     - +4,818.5
     - +8.5

74 drivers have no parasitics, all without a wire (37 with no net, 37 with
no load), and all 3,984 bank-boundary nets are annotated on both sides.
The least bank budget margin is +17.6 ps (``u_bank1``
``gap_rsp_data[86]``, output setup, SS). The hold margin of +1.5 ps in
``shift`` at SS is thin; the shift clock runs at 100 MHz, where only hold
binds.

CI (``.ci/run`` with an empty HOME) passed in 634 s on a clone of 5bff31a.


Release run
-----------

``make signoff RELEASE=1`` then ran from a fresh clone of 5401347 at 19:38
UTC, beside CI at the lowest priority for its first 21 minutes.

.. list-table:: ``build/closure/steps.tsv``, seconds
   :header-rows: 1

   * - step
     - seconds
     - exit
   * - bank-build (4 threads)
     - 76
     - 0
   * - bank-signoff (6 jobs), beside the next two steps
     - 842
     - 0, SIGNOFF PASS
   * - top-build (4 threads)
     - 522
     - 0
   * - project-checks (4 threads)
     - 76
     - 0
   * - top-signoff (14 jobs)
     - 8,311
     - 0, SIGNOFF PASS
   * - whole run
     - 9,229 (2 h 34 min)
     - 0

The top's final DEF is byte for byte that of the working build; the GDS
files differ in their bytes and were not compared further.

.. code-block:: text

   rlcrx_bank: SIGNOFF PASS rlcrx_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rlcrx:      SIGNOFF PASS rlcrx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   rlcrx:      PASS  record       17 of 17 items passed
   rlcrx:      mutants all     | 30 of 30 caught (1 others proved equivalent); control 20 of 20 caught
   rlcrx:      coverage lines  | 98.468 %, 2121 of 2154; branches 97.477 %, 850 of 872
   rlcrx:      ir drop/VDD     | 1.7169 % (at most 2), 12 mV at u_win_scan/u_rf1.u_macro
   rlcrx:      ir drop/VSS     | 1.7776 % (at most 2), 12.4 mV at u_win_scan/u_rf1.u_macro
   rlcrx:      clocks port_skew/func/SS/clk | 0.026006 ns (at most 0.0588)

The three pool mutants of the first mutation run were in this run's draw
and were caught. The bank's report is that of R23 in every figure. The
top sign-off took 8,311 s against 5,940 s in R23; its timing audits ran
one mode at a time, and the clones' runs had no locked limits beside
them, so the lock check was not applicable there; ``signoff lock`` in the
working repository passed (LOCK PASS).

