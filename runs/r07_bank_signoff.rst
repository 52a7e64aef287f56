R7: whole sign-off of the bank
==============================

The bank of R5 was signed off as a whole with the testbench of commit
93e322c, all twelve runs passing. Every group passed but mutants, and its
figures are recorded in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +35.6 ps (SS)
   * - hold slack, worst mode and corner
     - +11.1 ps (FF)
   * - clock latency, skew, port-register skew
     - 288 ps, 13.7 ps, 5.9 ps
   * - clock slew at registers (TT)
     - 22.2 ps
   * - power on the sustained workload
     - 26.5 mW, of which 20.7 mW is the SRAMs' stated power (an estimate)
   * - static IR drop, VDD and VSS
     - 0.098% and 0.094% of the supply, against the bank's 1.0% share
   * - DRC beyond the stock markers, router violations
     - 0 and 0
   * - mutants caught, all modules
     - 22 of 30, 26 needed
   * - mutants caught, control logic
     - 16 of 20, 14 needed

Sign-off's ``utilisation_pct`` reads 87.1% because it takes the rows'
bounding box, which leaves out the macro column, as the core. The project's
own check on the routed DEF reads 54.13%.

The surviving mutants sit in the interval merge (selected bits of picked
starts and ends), the skip of an issue pair on a full write buffer, the
holding register of a hole report that waits behind a merge report, and gap
reads of SNs of 2,048 and above. Each needs a directed case that the
testbench does not have yet.

An earlier whole run of the same layout had failed gatesim at cycle 1 on
every run: the testbench judged ``pdcp_valid`` before the first reset had
passed the reset pipeline, while the netlist starts from random states. The
testbench now waits for it, and gatesim passes 24 of 24.
