R20: one clean make signoff at both levels, with the release bars
==================================================================

Both levels had passed sign-off before (the bank in R16 and R17, the top in
R19), but on builds made stage by stage and with the top's run started by
hand. This run is one ``make signoff RELEASE=1`` from a fresh clone of
commit 4257d10 with an empty ``build/``, on the 15-core machine. It rebuilt
both levels to GDS, ran both sign-offs with the release bars, and ran every
project check, including the checks added at this commit for the targets
that sign-off does not judge.

The schedule
------------

``flow/scripts/signoff_all.sh`` pins every count. The bank is built first
at four layout threads. Its sign-off (six jobs) then runs beside the top's
build (four threads) and the project checks (four threads), and the top's
sign-off (fourteen jobs) runs alone once the bank's has passed, since it
reads the bank's report. The old target ran both sign-offs one after the
other at four jobs each; the top's alone had taken 4 h 35 min at fourteen
jobs in R19.

.. list-table:: Steps of the run (``build/closure/steps.tsv``)
   :header-rows: 1

   * - step
     - seconds
     - threads or jobs
     - exit
   * - bank-build: the bank to GDS, views, parasitics, pictures
     - 91
     - 4 threads
     - 0
   * - bank-signoff, beside the next two steps
     - 1,106
     - 6 jobs
     - 0, SIGNOFF PASS
   * - top-build: the top to GDS, maps, parasitics, picture
     - 642
     - 4 threads
     - 0
   * - project-checks, after top-build
     - 110
     - 4 threads
     - 0
   * - top-signoff, alone
     - 13,361
     - 14 jobs
     - 0, SIGNOFF PASS
   * - whole run
     - 14,558 (4 h 03 min)
     -
     - 0

The top's sign-off is most of the run; in it the static IR analysis
ended 12,298 s and the DRC deck 4,674 s into the run, side by side.

A first clean run at commit 68fb571 passed the bank's sign-off and the
project checks of that commit and was stopped in the top's sign-off, so
that the run would hold the new checks of flat timing and of the final
layouts. Its bank and top came out byte for byte as in this run.

The layouts
-----------

The rebuilt bank and top are those of R17 and R19, byte for byte
(``final.def`` and ``final.gds`` of both levels), so the figures of both
sign-offs equal the recorded ones and the record check passed without
``--record``.

Sign-off
--------

Both runs ended on their verdict line. What the two reports stated:

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - level
     - verdict
     - checks
     - release bars
   * - ``rlcrx_bank``
     - SIGNOFF PASS
     - 28 passed
     - applied
   * - ``rlcrx``
     - SIGNOFF PASS
     - 29 passed; record 17 of 17 figures within the record check;
       not applicable: lock, frozen, antenna, rebuilt, faults
     - applied

.. list-table:: Top checks, as the report gave them
   :header-rows: 1

   * - check
     - result
     - seconds into the run
   * - gate-level simulation
     - 24 of 24 passed
     -
   * - slack
     - 54 of 54 passed: setup +30.6 ps at SS, hold +11.0 ps at FF
     -
   * - drc
     - 3 of 3 passed
     - 4,674
   * - lvs
     - 7 of 7 passed
     -
   * - power
     - passed, 245.43 mW
     -
   * - ir
     - 2 of 2 passed: 1.72% VDD, 1.78% VSS
     - 12,298
   * - routing
     - 6 of 6 passed
     - 13,333

The bank's report gave setup +29.5 ps, hold +6.5 ps, IR drop 0.094%, line
and branch coverage 99.1% and 99.1%, and 29 of 30 and 19 of 20 mutants
caught, the one left in each set proved equivalent.

The clone had no locked limits beside it, so the lock check was not
applicable in either run. ``signoff lock`` in the working repository at the
same commit passed (``LOCK PASS``, 0 of 2 locked files missing or
changed).

Project checks
--------------

.. code-block:: text

   check_layout: pass utilization 0.5427 of a 50.652 x 259.74 um core, 0.5480 with taps, routed bank within 0.535 to 0.545
   check-vt-mix: pass whole block, top and 8 banks: SLVT 4.11% (8998 SLVT of 218832 standard cells; RVT 40980, LVT 168854), limit 32%
   check-chains: 36 chains, 1001 to 1352 flops, 37437 flops in all (8 banks of 4004 and 5405 in the spine)
   final-checks: all 3 checks passed
   XCHECK PASS
   scan_shift: 36 chains, longest 1352 flops, 2720 shift cycles
   fakeregfile_32x46: 2 macros, worst in +66.0 ps, worst out +443.8 ps
   FLAT TIMING PASS

.. list-table:: Flat timing, ps
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - worst macro path
     - drivers without parasitics, all with no wire
   * - func, mbist
     - SS
     - +7.4
     - +14.8
     - +66.0
     - 55
   * - func, mbist
     - FF
     - +287.2
     - +7.5
     - +529.2
     - 55
   * - shift
     - SS
     - +4,709.6
     - +4.0
     -
     - 55
   * - shift
     - FF
     - +4,820.4
     - +9.4
     -
     - 55

The 55 drivers without parasitics are full-adder carry outputs: 20 have no
net and 35 drive a net with no load, which the router leaves without a
wire. The least bank budget margin is +28.8 ps (``u_bank0``
``gap_rsp_data[107]``, output setup, SS).

What was not run
----------------

- ``make handoff THREADS=4`` ran in the clone after the run: 101 s, its
  check passed (9 of 9), the manifest names commit 4257d10 with a clean
  tree, 511 MB in all, and the bank budget table has 126 rows.
- The lock check was not applicable in the clone, which had no locked
  limits beside it; ``signoff lock`` in the working repository at the same
  commit passed.
- The run's logs and ``steps.tsv`` stayed on the machine that ran it,
  which has since been replaced; the figures here were read from them
  when the run ended.
- The fixes of R21 (branch ``margins-eco``) are not in this run.
