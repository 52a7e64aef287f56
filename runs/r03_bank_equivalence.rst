R3: equivalence of the stitched bank
====================================

The first two equivalence runs of the stitched bank netlist against the RTL
ended undecided (no answer after 14 minutes, and a second run stopped at
840 s). An undecided proof is a failure, so the CI target failed.

The cause was one unknown in the RTL, not register pairing. The delivery
FIFO reads ``entries[read_pointer]`` with a 3-bit pointer over seven
entries; index 7 is never reached after reset, but the reference design
reports it as an unknown, and with unknowns taken as free the netlist must
match every value of it. The twelve registers without a partner were bits
60 to 63 of three tag registers, which nothing reads.

.. list-table::
   :header-rows: 1

   * - job
     - result
   * - reset mode, unknowns free
     - no answer, budget used at 226 s
   * - replace and reset, unknowns free
     - no answer at 282 s
   * - replace and reset, unknowns as don't care, no synthesis hints
     - no answer at 267 s
   * - reset mode, unknowns as don't care, synthesis hints
     - equivalent in 10 s

The job now takes the RTL's unknowns as don't care only once each unknown
finding of the reference is listed as reviewed; any new one stops the job
before the proof. The proof takes 6 to 7 s. A netlist with one gate changed
from XOR to XNOR failed with a counterexample at ``hole_valid``, and an empty
reviewed list stopped the job as intended.

Not proved by this job: the scan chains (scan enable is held at 0), and the
claim that index 7 is never reached.
