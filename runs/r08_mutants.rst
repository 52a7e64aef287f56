R8: coverage and mutants
========================

Coverage and mutants can run only once every testbench run passes, which
first happened at commit 44b8185, the crossbar change. The first mutant runs missed at both levels, and each
surviving mutant was answered with a directed case, never with a change of
the design.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - first run
     - after the new cases
     - needed
   * - rlcrx
     - all modules
     - 24 of 30
     - 29 of 30
     - 26
   * - rlcrx
     - control logic
     - 14 of 20
     - 17 of 20
     - 14
   * - rlcrx_bank
     - all modules
     - 22 of 30
     - 28 of 30
     - 26
   * - rlcrx_bank
     - control logic
     - 16 of 20
     - 18 of 20
     - 14

Coverage of the top's RTL by all twelve runs: 95.9% of lines and 94.7% of
branches.

Survivors left, each judged by reading the RTL and trying cases:

- The register files' March phase stuck at 1 makes their run shorter (192
  cycles instead of 320), which the banks' 2,560 cycles hide, and the results
  stay correct without a memory fault, which the testbench cannot inject.
- The crossbar's younger-entry offer (two mutants) changes throughput only;
  in-order loads of six start patterns reached about 4,000 segments per
  1,000 cycles with and without it. One pattern reached 3,000 with the offer
  and 3,804 without, which is a weakness of the offer rule but meets the
  requirement.
- ``scan_idle`` inverted shortens a re-establishment's drain; the window
  scanner still protects the sweep, and every result stays correct.
- In the bank, one bit of the merged-interval span feeds only intervals that
  are out of range or a segment that is dropped for lack of intervals (not
  proved); the skip of an issue pair on a full write buffer (two mutants)
  costs cycles, not results; and one issue-cycle mutant in ``slot_pipe``.
