Runs
====

Each row is one run of the flow that decided something. The record named in
the last column gives the paths or report lines, the diagnosis and what
followed. Slack is in ps at the slow corner for setup and the fast corner for
hold, with 5% OCV and the 35 ps and 8 ps uncertainties; "ideal" marks timing
before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells / area
     - record
   * - R1
     - e6afb61
     - rlcrx_bank
     - detailed placement
     - +157.8 (ideal)
     - 0
     - +14 (ideal)
     - n/a
     - n/a
     - 14,297 synthesized, 54.8% utilization
     - ``r01_bank_first_synthesis.rst``
   * - R2
     - aef5a46
     - rlcrx
     - detailed placement
     - -156.4 (ideal)
     - -17,400
     - not repaired
     - n/a
     - n/a
     - 25,590 synthesized spine cells, 61,229 placed
     - ``r02_top_first_placement.rst``
   * - R3
     - 8cab21f
     - rlcrx_bank
     - equivalence of the stitched netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,031 RTL registers proved
     - ``r03_bank_equivalence.rst``
   * - R4
     - 6239efa
     - rlcrx_bank
     - GDS, sign-off
     - +119.9
     - 0
     - +10.8
     - 0
     - 0 router, 0 deck
     - 18,505 placed, 58% utilization
     - ``r04_bank_routed.rst``
   * - R5
     - 7d2d6b2
     - rlcrx_bank
     - GDS, sign-off timing and layout groups
     - +35.6
     - 0
     - +11.1
     - 0
     - 0
     - 18,678 placed, 54.13% utilization
     - ``r05_bank_sizing.rst``
   * - R6
     - 329ab21
     - rlcrx
     - global route
     - +127.9 placed, +49.7 global route
     - 0
     - not judged
     - 0 (473 edges over adjusted capacity)
     - n/a
     - 27,244 synthesized spine cells
     - ``r06_top_paths.rst``
   * - R7
     - 93e322c
     - rlcrx_bank
     - whole sign-off
     - +35.6
     - 0
     - +11.1
     - 0
     - 0 router, 0 deck
     - 18,678 placed, 2,922.7 um2 of cells
     - ``r07_bank_signoff.rst``
   * - R8
     - 15722a9
     - both
     - coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 29 of 30 and 17 of 20, bank 28 of 30 and 18 of 20
     - ``r08_mutants.rst``
   * - R9
     - 44b8185
     - rlcrx
     - global route (stopped on overflow)
     - -103.4
     - -1,880
     - +5.5
     - 748 places
     - 47 in a test route
     - 67,027 placed, 75,092 after the clock tree
     - ``r09_top_backend.rst``
   * - R10
     - b1c007c
     - rlcrx
     - global route (stopped on overflow)
     - +12.1 (run B)
     - 0
     - +5.5 (run B, FF)
     - 1,133 places (run B)
     - n/a
     - 79,662 at global route (run B)
     - ``r10_top_congestion.rst``
   * - R11
     - ea490a9
     - rlcrx
     - global route (stopped on overflow)
     - +21.6
     - 0
     - +14.0 (FF)
     - 1 place, one track over
     - n/a
     - 80,159 at global route, SLVT 31.0%
     - ``r11_top_congestion.rst``
   * - R12
     - 4bed4d9, 7e34e47
     - both
     - whole sign-off of the bank, mutants
     - +35.6 (bank)
     - 0
     - +11.1 (bank)
     - n/a
     - 0 router, 0 deck
     - bank SIGNOFF PASS; mutants top 29 of 30 and 20 of 20, bank 29 of 30 and 19 of 20
     - ``r12_bank_signoff_mutants.rst``
   * - R13
     - 030f94a, 2dd85d7
     - both
     - global route of the top (stopped on overflow); whole sign-off of the bank
     - +25.9 (top)
     - 0
     - +10.8 (top, FF, shift)
     - 1 place, one track over
     - n/a
     - spine 27,556 synthesized, 78,307 at global route, SLVT 26.7%
     - ``r13_gap_bus.rst``
   * - R14
     - be8b61a
     - rlcrx
     - global route (stopped on overflow)
     - +40.3
     - 0
     - +7.6 (FF, shift)
     - 2 places, one track over
     - n/a
     - 73,190 at global route, SLVT 29.2%
     - ``r14_gap_merge_placement.rst``
   * - R15
     - c58d0cc
     - rlcrx
     - global route, then detailed route
     - +21.0
     - 0
     - +13.6 (FF)
     - 0
     - 0 router
     - 69,706 at global route, SLVT 7.7%
     - ``r15_top_global_route_clean.rst``
   * - R16
     - 5bcd06d, d084fe4, 4b60f98
     - both
     - detailed route, ECO, GDS, flat timing, sign-off of both levels
     - +23.2 (top, flow); +23.3 (flat)
     - 0
     - +10.5 (top, FF); +6.7 (flat, shift)
     - 0
     - 0 router; top deck 1,402 (M6.W.2), bank deck 0
     - top 70,210, SLVT 7.7%; bank SIGNOFF PASS; top every check passed across three runs
     - ``r16_top_routed_signoff.rst``
   * - R17
     - 80919a1, 603210a, 489a93b
     - rlcrx
     - GDS, flat timing, whole sign-off
     - +41.7 (top, flow); +53.2 (flat)
     - 0
     - +11.6 (top, FF); +0.1 (flat, shift)
     - 0
     - 0 router; top deck 0
     - top 70,185, SLVT 11.6%; top sign-off 27 checks passed, failed ir (10.4%), sdc (scan port budgets) and record; bank SIGNOFF PASS again on a rebuild
     - ``r17_top_fixes_signoff.rst``
   * - R18
     - 4e84736 with the power-grid trial
     - rlcrx
     - GDS, flat timing, IR drop alone
     - +15.6 (top, flow); +2.7 (flat, mbist)
     - 0
     - +8.6 (top, FF); +0.2 (flat, shift)
     - 0
     - 0 router
     - drop 5.83% VDD (bank 7), 5.43% VSS (bank 2), register files under 2.7%, spine cells under 1.6%; not merged
     - ``r18_top_ir_trial.rst``
   * - R19
     - a31b85e, b37fd42, 1c4bdf0
     - rlcrx
     - GDS, flat timing, whole sign-off
     - +7.4 (top, flow); +7.4 (flat)
     - 0
     - +12.1 (top, FF); +4.0 (flat, shift)
     - 0
     - 0 router; top deck 0
     - top 69,128, SLVT 12.1%; IR 1.72% VDD, 1.78% VSS; top SIGNOFF PASS, 29 checks, figures recorded
     - ``r19_top_power_grid_signoff.rst``
   * - R20
     - 4257d10
     - rlcrx_bank, rlcrx
     - one clean ``make signoff RELEASE=1`` from a fresh clone: both levels to GDS, both whole sign-offs with the release bars, every project check; ``make handoff``
     - +30.6 (top, sign-off); +7.4 (flat)
     - 0
     - +11.0 (top, FF); +4.0 (flat, shift)
     - 0
     - 0 router; DRC 0 at both levels
     - cells 218,832; SIGNOFF PASS on both levels (28 and 29 checks), record 17 of 17; 4 h 03 min
     - ``r20_closure_release.rst``
   * - R21
     - 4257d10, branch margins-eco (7c2af4d, e4c58fd, d75b892)
     - rlcrx
     - routed trials through the ECO stage, flat timing; sign-off's timing groups on trial 4
     - +7.4 (flat, R19 layout); +33.6 (flat, trial 4)
     - 0
     - +7.5 (flat, FF); +10.2 (flat, trial 4)
     - 0; 6 places with estimates from the rules at the clock tree (stopped)
     - 0 router
     - trial 4: top 68,160, SLVT 4.4%; least bank budget margin +21.3 ps; sign-off's timing groups pass (setup +30.2, hold +12.7); on the branch only
     - ``r21_top_margin_causes.rst``
   * - R22
     - 8205f84 (0e592bc with branch margins-eco)
     - rlcrx_bank, rlcrx
     - clean ``make signoff RELEASE=1`` from a fresh clone; top SIGNOFF FAIL on the record check alone (cell area 4.5% below R19's record)
     - +33.6 (flat, func); +21.6 (flat, mbist)
     - 0
     - +10.2 (flat, FF); +10.2 (flat, shift)
     - 0
     - top deck 0 (sign-off drc passed)
     - top 68,160, SLVT 4.36%; bank SIGNOFF PASS; every project check passed; least bank budget margin +21.3
     - ``r22_margins_merge.rst``
   * - R23
     - fa156e0 (record run at 02f101c)
     - rlcrx_bank, rlcrx
     - the RTL repairs of e885a25: ``make signoff RECORD=1`` then ``make signoff RELEASE=1``, each from a fresh clone; both levels SIGNOFF PASS in both runs
     - +18.6 (top), +18.7 (bank); +36.9 (flat, mbist)
     - 0
     - +11.6 (top), +9.6 (bank); +5.1 (flat, FF)
     - 0
     - top deck 0 (sign-off drc passed)
     - top 75,251, SLVT 19.11%; bank 19,097; every project check passed; least bank budget margin +18.3
     - ``r23_rtl_repairs.rst``
   * - R24
     - 5401347 (record on the working build of 7e6195c)
     - rlcrx_bank, rlcrx
     - conflict drops and the poll pool (8b85ecf), the west columns of the middle fence thinned (bb80522), input hold in the ECO stage (7e6195c); ``make signoff RELEASE=1`` from a fresh clone
     - +21.7 (top), +18.7 (bank); +44.9 (flat, func and mbist)
     - 0
     - +12.9 (top), +9.6 (bank); +1.5 (flat, shift SS), +8.5 (flat, FF)
     - 0 (8 to 25 in the trials)
     - top deck 0 (sign-off drc passed)
     - top 77,928, SLVT 17.50%; bank 19,097; every project check passed; least bank budget margin +17.6
     - ``r24_poll_pool.rst``
   * - R25
     - c934236 (clean build of 6a4302f)
     - rlcrx_bank, rlcrx
     - deferred polls as bitmap marks (a38e14e to c934236), spine 97.2 um and smaller route reserves (1f8389c), bank growth 1.188 (9e7c6d3), input budgets in the ECO stage (6a4302f); ``make signoff RECORD=1`` from a fresh clone, the top's sign-off then by hand
     - +38.7 (top), +16.0 (bank); +37.1 (flat, func and mbist)
     - 0
     - +13.0 (top), +8.3 (bank); +5.7 (flat, shift SS), +11.1 (flat, FF)
     - 0 (1 or 2 in seven trials)
     - top deck 0 (sign-off drc passed)
     - top 76,137, SLVT 23.78%; bank 20,469; every project check passed; least bank budget margin +15.9; outlines 14,284 and 222,448 um2 open
     - ``r25_poll_marks.rst``
