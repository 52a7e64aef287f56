R4: the bank routed and signed off for the first time
=====================================================

The bank went from placement through clock tree, repair in every mode,
global and detailed routing, GDS and its views, and the sign-off command ran
on it whole.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - after clock tree
     - +113.0
     - +280.9
     - +11.1
     - +8.2
   * - global route, after repair
     - +107.8
     - +277.7
     - +21.4
     - +12.2
   * - detailed route, extracted
     - +111.7
     - +281.8
     - +12.7
     - +9.6
   * - sign-off, every mode
     - +119.9
     - +283.6
     - +14.7
     - +10.8

The first clock tree hung the SRAM clock pins straight on a leaf buffer and
failed sign-off's clock slew (87 ps at typical against 60) with 50 ps of
register skew. Each SRAM now has its own buffer on the input net of the
nearest ungated leaf, which gave a worst clock slew of 22.6 ps, skew 14.2 ps
and port-register skew 5.8 ps.

Sign-off passed lock, design, size, equiv, rtl, crossings, placement, macros,
grid, routing, drc (0 beyond the stock markers), lvs, corners, parasitics,
slack, clocks, electrical, constrained and exceptions. It failed these,
none from the layout:

- bench, coverage, mutants, gatesim, power, ir: the testbench could not build,
  because the bank's configuration had no model of the top's register files.
  The model is now listed.
- sdc: the configuration had no port budgets. They are now listed.
- structure: ``gap_req_sn[2:0]`` are unread; the bank's own number stands for
  them, and the configuration now allows them with that reason.
- record: no row in ``runs/signoff.csv`` yet.

Utilization was 58% on the finished bank against the target of 54%: the
floorplan was sized at 54% before the clock tree, repair and hold buffers
(about 2,700 cells) were added.
