R12: the bank signed off, and six more mutants caught
=====================================================

The bank of R5 was signed off again as a whole at commit 4bed4d9, with the
figures written to ``signoff.csv`` (unchanged from R7). Every group passed:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rlcrx_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its mutants were then 28 of 30 and 18 of 20. New bench checks at commit
7e34e47 answer six of the eight survivors of both levels, each seen to fail
on its mutant applied by hand:

.. list-table::
   :header-rows: 1

   * - survivor
     - check that now fails on it
   * - bank, skip of an issue pair on a full write buffer (two mutants)
     - ``merge``: a flood of 128 whole SDUs into bank 0 under scanner reads; lane 0's accept gaps never exceed four cycles and at least one pair is given up
   * - top, the crossbar's younger-entry offer (two mutants)
     - ``inorder``: with bank 0 out of credit, lanes stalled on it take younger entries for banks 1 to 7 from one, two and three priority places down
   * - top, ``scan_idle`` inverted
     - ``reest`` case ``reest_quiet``: a re-establishment on a quiet block, whose drain must end

The R8 note that the offer mutants change throughput only was wrong: each
stops one lane's younger entries from ever reaching one bank.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - needed
   * - rlcrx_bank
     - all modules
     - 28 of 30
     - 29 of 30
     - 26
   * - rlcrx_bank
     - control logic
     - 18 of 20
     - 19 of 20
     - 14
   * - rlcrx
     - all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - rlcrx
     - control logic
     - 17 of 20
     - 20 of 20
     - 14

The bench figures stayed at 4,000 segments per 1,000 cycles, a latency of
10 cycles and 2,575 MBIST cycles. Three survivors are left:

- Bank, ``slot_pipe.sv`` line 135 (``lookup_segment``): equivalent. The
  mutant holds the complement of the register on phase-1 cycles only, and its
  one reader, ``lookup_segment & !phase``, looks at phase-0 cycles.
- Bank, ``interval_merge.sv`` line 101 (``rest[8]``): not reachable. The
  term feeds only shifts of positions that sorted intervals never take, and
  unsorted intervals would need a segment ending above 65,535, which
  ``lane_in`` drops as malformed.
- Top, the register files' March phase stuck at 1: the run is shorter but
  its results stay correct without a memory fault, and the macro models take
  no injected fault.

Weaknesses seen on the way: under the flood, 31 queued RX_Next scans take
about 750 cycles to clear; the first step of the younger-pass check starts at
whatever priority earlier traffic left; and the flood check reads bank 0's
issue timing through lane 0's accepts, so a change of the credit return delay
could make it fail falsely.
