R22: a clean run of the top's margin fixes
==========================================

The fixes of R21 (branch ``margins-eco``: a shift hold repair against the
banks' clock and the register-file inputs aimed at 80 ps in the ECO stage,
global-route estimates from the kit's extraction rules, and the bank
outputs' setup reserve kept through the ECO's hold repair) were merged onto
commit 0e592bc as commit 8205f84, outside the main line. One
``make signoff RELEASE=1`` ran from a fresh clone of it with an empty
``build/``, on the 15-core machine that replaced the one of R20, starting
at 14:01 UTC.

Steps
-----

.. list-table:: ``build/closure/steps.tsv``, seconds
   :header-rows: 1

   * - step
     - seconds
     - exit
   * - bank-build (4 threads)
     - 101
     - 0
   * - bank-signoff (6 jobs)
     - 1,276
     - 0, SIGNOFF PASS
   * - top-build (4 threads)
     - 769
     - 0
   * - project-checks (4 threads)
     - 121
     - 0
   * - top-signoff (14 jobs)
     - 12,900
     - 1, SIGNOFF FAIL on record only

The bank is that of R17 and R20 (18,713 cells, setup +29.5 ps, hold
+6.5 ps, record 17 of 17). The top is the layout of trial 4 of R21: 68,160
cells, 4.36% SLVT, against 69,128 and 12.14% in R20. The whole block has
217,864 standard cells, 1.64% SLVT.

Flat timing
-----------

.. code-block:: text

   mode    corner   setup WNS  hold WNS  macro  worst setup path
   func    slow          33.6      27.3   81.0  u_lane_in1/report_bearer[0] -> u_win_scan/keep_valid[1]
   func    fast         270.6      10.2  532.2
   mbist   slow          21.6      27.3   81.0  u_win_scan/rxn_sn[9] -> u_win_scan/hole_state[15]
   mbist   fast         270.6      10.2  532.2
   shift   slow        4714.3      11.0 8905.0
   shift   fast        4822.7      10.2 9356.2
   FLAT TIMING PASS

Against R20, flat setup rose from +7.4 to +33.6 ps (func) and +21.6 ps
(mbist), hold at FF from +7.5 to +10.2 ps, shift hold from +4.0 to
+10.2 ps, and the worst macro path from +66.0 to +81.0 ps. The least bank
budget margin fell from +28.8 to +21.3 ps (``u_bank0`` ``gap_rsp_data[99]``,
output setup at SS), as R21 foresaw. 54 drivers have no parasitics, all
full-adder carry outputs without a wire (18 with no net, 36 with no load);
all 3,816 bank-boundary nets are annotated on both sides. The chains (36,
1,001 to 1,352 flops), the SLVT shares, the top's floorplan, the routed
bank's utilization, the scan shift and both reset checks passed.

Top sign-off
------------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 409 s
   PASS  placement    4 of 4 items passed, 2100 s
   PASS  power        4 of 4 items passed, 4162 s
   PASS  drc          3 of 3 items passed, 5240 s
   PASS  macros       11 of 11 items passed, 5770 s
   PASS  lvs          7 of 7 items passed, 6852 s
   PASS  ir           2 of 2 items passed, 7575 s
   PASS  slack        54 of 54 items passed, 8076 s
   PASS  corners      14 of 14 items passed, 8076 s
   PASS  sdc          30 of 30 items passed, 11238 s
   PASS  routing      6 of 6 items passed, 12879 s
   FAIL  record       16 of 17 items passed, 0 s
   figures: ... cell_area_um2=8514 wire_length_um=2.0771e+06 power_mw=244.73 period_ns=1.176 setup_slack_ns=0.030163 hold_slack_ns=0.01269 ...
   SIGNOFF FAIL rlcrx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every group but the record check passed; the IR report gives 1.78% and
1.71% as its two worst drops, power is 244.73 mW (245.43 in R20), setup
+30.2 ps and hold +12.7 ps. The record check compares the run's main figures with
``runs/signoff.csv`` (R19) within 2%. The top's standard-cell area on the
final database is 8,514 um2, read with the layout tool, against 8,911 um2
recorded, 4.5% less, since the top has 968 fewer cells and far fewer SLVT
cells. The record check failed on that figure alone, as expected
(``fail cell_area_um2: 8514, recorded as 8911.1 (within 178)``), so the
run is SIGNOFF FAIL, and the figures have to be recorded again in a whole
run with ``--record``, with this record as the reason. The
main line keeps the R20 layout and release 1.0 until a whole run of the
merge gives SIGNOFF PASS.
