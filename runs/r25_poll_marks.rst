R25: poll marks in the bitmap, and both levels again
=====================================================

The pool of twelve deferred polls of R24 still spilled a thirteenth poll
into a report at once, so a bearer behind a lost PDU that the peer polled
every fourth PDU got STATUS PDUs that TS 38.322 section 5.3.4 does not
trigger. Any fixed store of SNs has the same limit, because the standard
lets every SN of every window hold a deferred poll.

The bitmap already has a bit for every SN of a bearer's 4,096, and only
the 2,048 of the window are received bits. A deferred poll of SN x is now a
zero in the bit of SN x + 2,048, which lies outside the window while x lies
inside it (commit a38e14e). The bank marks the poll of every kept segment
by a bit clear, the scans read the marks that RX_Highest_Status passes,
and a scan that moves RX_Next clears the bits of the SNs that enter the
window before it broadcasts. This replaces the block clears. Kept polls
are judged at the verdict against a copy of RX_Highest_Status in flops,
which also replaced the pool's operation and the per-bearer ahead flags.

A bit clear reads its row at one write edge and writes it at the next.
Every copy of the row that is in flight at the write edge loses the
cleared bits: the buffered rows, the read registered at that edge, and the
forward register. A completion of the same row at that edge is written in
the clear's place. The first version also masked the M2 register and kept
a 64-bit copy of the read; a probe showed the M2 mask never saw a valid
row, and a second read after a sweep replaced the copy (commit 9fc970b).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - case
     - what it asks
     - on the RTL of R24
   * - ``status_poll_burst``
     - 13 polls of one bearer behind SN 0 give no report until SN 0
       arrives, then one with ACK_SN 61
     - a report with ACK_SN 0 at cycle 96,337, ten cycles after the 13th poll
   * - ``status_poll_bearers``
     - 16 bearers with one deferred poll each, four polls a cycle
     - early reports for bearers 25, 27, 29 and 31 (ACK_SN x, no NACK)

Five more cases stress the marks: ``window_poll_laps`` (RX_Next passes
2,048 and wraps, with polls and completions in the rows being cleared),
``window_poll_full`` (full windows with polls at the window end),
``window_poll_spread`` (polls on every fourth SN of eight bearers),
``status_poll_expiry`` (an expiry passes polled incomplete SNs; polls below
RX_Highest_Status report at once) and ``reest_poll`` (a re-establishment
with marks pending). On scratch copies of the RTL they caught a scanner
that never clears, a sweep of zeros in the mark rows, the read and forward
masks removed, marks not written and marks not judged.

The bank's mutation run then left alive a mark that starts while a
scanner clear is between its edges. ``window_poll_clears`` makes 21 marks
meet an active scanner clear; with that mutant a mark row is overwritten
and a false report follows. A bank mutation run on the working tree with
the case caught it. Two older survivors stay (``interval_merge``
``rest[8]`` and the reset value of ``lookup_segment``), and one new one:
a clear that a sweep interrupted never reads its row again. A sweep
comes only after the re-establishment drain, and no case has brought one
between a clear's two edges.

Layout
------

The spine first synthesized to 6,038 flops, whose four chains of up to
1,510 broke the scan limit of 1,500. Deriving the scan's block walk from
the job registers, dropping the ahead flags and judging each verdict with
one copy of RX_Highest_Status instead of two window values brought the
spine to 31,648 cells and 5,948 flops (chains of up to 1,487).

The bank synthesized to 15,502 cells against 14,410. Its core is sized
from the synthesized area, grown by a factor for what routing adds. At the
old 1.16 the routed bank read 54.56%, over the 54.5% that the layout check
allows; the growth was 18.8%, and at 1.188 the bank reads 53.98% (commit
9e7c6d3). The bank is then 54.54 by 261.9 um and the top 206.28 by
1,078.38 um, over the outlines that the limits took from the RTL at its
freeze (13,900 and 218,000 um2). Both goals stand in ``signoff/pending``.

The top's global route ended one or two tracks over, in changing places,
most of them level with the channel between bank rows 1 and 2.

.. list-table:: Trials to global route, places of overflow after the reroute
   :header-rows: 1

   * - change from R24's floorplan
     - places
     - where (x, y um)
   * - none
     - 2
     - 118, 534; 121, 535 (M3)
   * - middle fence 160 um
     - 1
     - 121, 539
   * - middle fence 176 um
     - 1
     - 140, 467
   * - fence 176 um, verdict copies read without their multiplexers (a
       probe of the cause, not the function)
     - 1
     - 72, 498
   * - M7 reserve 0.05
     - 2
     - 73, 534 (M3); 113, 539 (M5)
   * - reserves M3 0.20, M5 0.10, M7 0.05
     - 1
     - 113, 538 (M3)
   * - spine 97.2 um
     - 2
     - 117, 539; 121, 543
   * - spine 97.2 um and reserves M3 0.20, M5 0.10, M7 0.05
     - 0
     -

The layer report read M3 at 38%, M5 at 32% and M7 at 16% of their tracks,
and the spine's fences hold cells at about 30% of their area, so the last
trial was kept (commit 1f8389c). The probe without the multiplexers still
overflowed, so the judging logic is not the cause by itself.

The first clean build then read the routed bank at 54.56% and stopped at
the project checks; with the bank's growth set to 1.188 the next clean
build's flat timing missed the input budget of bank 6 by 10.2 ps at
``seg_desc[35]`` at the slow corner, where the top's own timing showed about
+21 ps, because it counts the part of the bank's 241 ps that the bank leaves
unused as slack. The ECO stage now measures the input budget of every bank
pin as flat timing does and repairs a bank whose least margin is under
10 ps (commit 6a4302f); on that build it read 7.1 ps, repaired bank 6 and
read 41.5 ps after, and flat timing passed.

Models
------

Both Murphi models now hold the poll marks (commits a73a209 and 6312fef).
``make model`` passed its five runs on four threads beside other jobs:

.. code-block:: text

   rlc_messages:        13246455 states, 66548960 rules fired in 385s.
   rlc_messages_poll:    4870204 states, 24370308 rules fired in 131s.
   rlc_messages_reest:   3502323 states, 16492197 rules fired in 107s.
   bank_pipeline:        4630111 states, 17383478 rules fired in 254s.
   bank_pipeline_marks:  2555832 states,  8234088 rules fired in 113s.

Switched off one at a time, the bit clear's rules (read mask, forward mask,
merge at the write edge, buffer drop) and the marks' rules (clear before
the broadcast, marks first, the RX_Next scan's judging and its start at
RX_Highest_Status, the sweep's ones, the drop of waiting marks) each gave a
counterexample. ``RULE_CLEAR_EMPTY`` (a clear starts with the buffer empty)
gave none at these sizes.

Clean run
---------

``make signoff RECORD=1`` ran from a fresh clone of 6a4302f. The bank's
sign-off ended SIGNOFF OPEN (26 checks passed, the outline goal open), and
the schedule then stopped, because it took only SIGNOFF PASS; it now goes
on past OPEN outside a release run (commit 0cc1c5e). The top's sign-off was
started by hand in the clone with the schedule's command. Its first try
failed every gate-level run: those start every flop at one, and the new
check of the poll-mark queue fired before the reset reached the bank. The
check now waits for the sweep (commit c934236, the bank's synthesized
netlist byte for byte the same), the clone was moved to that commit, and
the top's sign-off ran again.

.. list-table:: ``build/closure/steps.tsv``, seconds
   :header-rows: 1

   * - step
     - seconds
     - exit
   * - bank-build (4 threads)
     - 59
     - 0
   * - bank-signoff (6 jobs), beside the next two steps
     - 714
     - SIGNOFF OPEN
   * - top-build (4 threads)
     - 357
     - 0
   * - project-checks (4 threads)
     - 56
     - 0
   * - top-signoff (14 jobs, by hand, at c934236)
     - 7,926
     - SIGNOFF FAIL on the levels check alone, the outline goal open
   * - bank-signoff again (14 jobs, at c934236)
     - 419
     - SIGNOFF OPEN

The top's levels check failed because the bank's report dated from before
c934236, which changed ``bmp_port.sv``. With the bank's sign-off run again at c934236, ``signoff run --only levels`` on the top read OPEN, carrying the bank's open goal, so the top is open on its outline alone.

.. code-block:: text

   rlcrx:      SIGNOFF FAIL rlcrx (not signed off): 26 passed; failed: levels; open: goals
   rlcrx:      slack setup/func/SS | 0.038695 ns, mac_desc[97] to u_lane_in1/fresh_bearer_off$_DFF_P_/D
   rlcrx:      slack hold/func/FF  | 0.012977 ns, u_win_scan/g_bearer[14].next_q[4] to u_win_scan/g_bearer[15].next_q[4]/SI
   rlcrx:      mutants all 30 of 30 caught (1 others proved equivalent); control 20 of 20 caught
   rlcrx:      coverage lines 98.731 %, 2101 of 2128; branches 97.978 %, 872 of 890
   rlcrx:      ir drop/VDD 1.7081 % (at most 2), 12 mV; drop/VSS 1.7793 %, 12.5 mV, at u_win_scan/u_rf1.u_macro
   rlcrx:      power total 252 mW on the run test=workload, mode func, corner TT
   rlcrx:      routing opens 0 of 80067 signal nets open; rules 0 violations
   rlcrx:      goals die_area_um2 2.2245e+05 (at most 2.18e+05) [open]
   rlcrx_bank: SIGNOFF OPEN rlcrx_bank (not signed off): 26 passed; open: goals
   rlcrx_bank: slack setup/func/SS 0.01598 ns; hold/func/FF 0.008313 ns; power 26.98 mW; ir 0.097 %
   rlcrx_bank: mutants all 29 of 30 caught; control 18 of 20 caught (1 others proved equivalent)

.. list-table:: Figures, R24 and R25
   :header-rows: 1

   * - figure
     - R24
     - R25
   * - top setup, SS / hold, FF (ps)
     - +21.7 / +12.9
     - +38.7 / +13.0
   * - bank setup, SS / hold, FF (ps)
     - +18.7 / +9.6
     - +16.0 / +8.3
   * - synthesized cells, bank / spine
     - 14,410 / 32,211
     - 15,465 / 31,630
   * - final cells, bank / top
     - 19,097 / 77,928
     - 20,469 / 76,137
   * - outline, bank / top (um2)
     - 13,888 / 217,906
     - 14,284 / 222,448
   * - power (mW)
     - 249.45
     - 252.0
   * - IR, worst rail of the top
     - 1.78% (12.4 mV)
     - 1.78% (12.5 mV)
   * - SLVT, top / whole block
     - 17.50% / 6.04%
     - 23.78% / 7.95%

Project checks
--------------

.. code-block:: text

   check_layout: pass utilization 0.5392 of a 52.380 x 259.74 um core, 0.5443 with taps, routed bank within 0.535 to 0.545
   check-vt-mix: pass whole block, top and 8 banks: SLVT 7.95% (19079 SLVT of 239889 standard cells; RVT 42623, LVT 178187), limit 32%
   check-chains: 36 chains, 1035 to 1487 flops, 39068 flops in all (8 banks of 4140 and 5948 in the spine)
   XCHECK PASS
   scan_shift: 36 chains, longest 1487 flops, 2990 shift cycles
   fakeregfile_32x46: 2 macros, worst in +75.2 ps, worst out +423.9 ps
   FLAT TIMING PASS

Flat timing: func and mbist +37.1 ps setup (SS), +11.3 ps hold (FF); shift
+5.7 ps hold (SS) and +11.1 ps (FF). 67 drivers have no parasitics, all
without a wire, and all 4,136 bank-boundary nets are annotated on both
sides. The least bank budget margin is +15.9 ps (``u_bank1``
``mbist_mode``, input setup, SS).

CI (``.ci/run`` with an empty HOME) passed in 621 s on a clone of ff65aac.
Nothing was left unrun that the requirements ask for, except a release run,
which the open outline goals rule out.
