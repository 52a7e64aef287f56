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
     - :doc:`r01_bank_first_synthesis`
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
     - :doc:`r02_top_first_placement`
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
     - :doc:`r03_bank_equivalence`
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
     - :doc:`r04_bank_routed`
