R23: the RTL repairs laid out and signed off at both levels
===========================================================

The RTL repairs of commit e885a25 (the re-establishment drain, the STATUS
budget cut inside one SN, polls and the t-Reassembly start rule judged on
the bank's verdict, the restart after a gap read, SN offsets of 2,048,
reset pulses shorter than four cycles and CNT_DELIVERED) changed both
levels. The bank gained a verdict output of 20 pins and an 83-bit segment,
and the spine a poll queue, verdict registers and a held status request.
Each repair has a testbench case that failed on the RTL before it, and
the `mbist` run now sticks bits in every macro kind. This record covers
the layout trials on the working build, the record run and the release
run, each of the last two from a fresh clone with an empty ``build/``.

Layout trials
-------------

On the first build of the repaired RTL the top's global route overflowed
by one track in 17 places after its repair and reroute, all vertical, in the west
part of the middle fence at y 486 to 562 um, beside the port clusters of
the west banks in rows 1 and 2. The nets in those places belonged to the
fence's own units (``csr``, the crossbar's lane registers, the through
bus, ``win_scan``), not to the banks. A count of cell area in 12 by 10 um
bins showed the fence filled to 50 to 64% while the spine outside it stood
at 2 to 19%.

.. list-table:: Trials to global route (working build), places of overflow
   :header-rows: 1

   * - change
     - first route
     - after its repair
     - after the reroute
     - setup, hold at global route
   * - none (middle fence 120 um, density 0.55, strips 6 um)
     -
     -
     - 17
     - +53.1, +12.6
   * - cell-free strips beside the banks 10 um
     - 12
     - 29
     - 11, moved east in the same rows
     -
   * - middle fence 150 um, density 0.55
     - 20
     - 35
     - 25
     -
   * - middle fence 150 um, density 0.45
     - 9
     - 12
     - 0
     - +25.6, +9.4

A taller fence alone left the cells packed at the same density, and wider
strips only moved the overflow. The 150 um fence at 45% density spread the
cells and was kept (commit 63cb9f6).

The bank's first sign-off on this RTL failed one goal: its die came out at
13,902 um2 against 13,900 um2, because the core width was rounded up to a
whole site. Rounding to the nearest site (commit 02f101c) gives a core of
50.868 by 259.74 um, a die of 13,888 um2 and a routed utilization of
0.5444, inside the band of 0.535 to 0.545. The top, rebuilt on that bank,
had no overflow after global route, and every project check passed.

Record run
----------

Sign-off refuses to write the record in a release run, so
``make signoff RECORD=1`` ran first, from a fresh clone of 02f101c at 05:28
UTC: bank build 51 s, top build 370 s, project checks 48 s, bank sign-off
588 s (6 jobs) and top sign-off 6,014 s (14 jobs), 6,653 s in all. Both
levels gave SIGNOFF PASS without the release bars and wrote their rows of
``runs/signoff.csv``, committed as fa156e0. That commit's message names
06f4c54 as the run's commit, which is wrong: the run's ``commit.txt`` gives
02f101c, and the two differ only in the specification and the Murphi
model.

Release run
-----------

``make signoff RELEASE=1`` then ran from a fresh clone of fa156e0 at 07:25
UTC, on the same 15-core machine with nothing else of weight beside it
but CI at the lowest priority for its first twelve minutes.

.. list-table:: ``build/closure/steps.tsv``, seconds
   :header-rows: 1

   * - step
     - seconds
     - exit
   * - bank-build (4 threads)
     - 46
     - 0
   * - bank-signoff (6 jobs), beside the next two steps
     - 563
     - 0, SIGNOFF PASS
   * - top-build (4 threads)
     - 309
     - 0
   * - project-checks (4 threads)
     - 47
     - 0
   * - top-signoff (14 jobs)
     - 5,940
     - 0, SIGNOFF PASS
   * - whole run
     - 6,549 (1 h 49 min)
     - 0

The final DEF, GDS and netlist of both levels are byte for byte those of
the record run, and the project checks gave the same figures.

Sign-off
--------

.. code-block:: text

   rlcrx_bank: SIGNOFF PASS rlcrx_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rlcrx:      SIGNOFF PASS rlcrx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   rlcrx:      PASS  record       17 of 17 items passed
   rlcrx:      PASS  gatesim      24 of 24 items passed
   rlcrx:      PASS  slack        54 of 54 items passed   setup 0.01856 ns (u_seg_xbar/g_lane[1].held_data[62] to u_bank6/seg_desc[62]), hold 0.011577 ns
   rlcrx:      PASS  ir           drop/VDD 1.7063 % (at most 2), 11.9 mV at u_win_scan/u_rf1.u_macro; drop/VSS 1.7681 %, 12.4 mV
   rlcrx:      PASS  power        249.1 mW on the run test=workload, mode func, corner TT
   rlcrx:      PASS  drc          3 of 3 items passed; routing 0 violations, 0 of 79143 signal nets open

The bank's report gave setup +18.7 ps, hold +9.6 ps, IR drop 0.094%,
26.67 mW, 99.6% of lines and 99.6% of branches, and 29 of 30 and 19 of 20
mutants caught. The top's gave 98.1% of lines, 96.6% of branches and 30 of
30 and 20 of 20 mutants caught. Both gate-level checks ran every bench run,
the ``mbist`` run with its stuck-at cells included, on the synthesized and
the final netlists from three random starts and from all ones.
``make handoff`` ran on the build of each run in 39 s, and its check
passed 9 of 9 both times (44 files, 560.3 MB on the record run's build).

Project checks
--------------

.. code-block:: text

   check_layout: pass utilization 0.5444 of a 50.868 x 259.74 um core, 0.5497 with taps, routed bank within 0.535 to 0.545
   check-vt-mix: pass whole block, top and 8 banks: SLVT 6.43% (14671 SLVT of 228027 standard cells; RVT 41516, LVT 171840), limit 32%
   check-chains: 36 chains, 1010 to 1430 flops, 38064 flops in all (8 banks of 4043 and 5720 in the spine)
   final-checks: all 3 checks passed
   XCHECK PASS
   scan_shift: 36 chains, longest 1430 flops, 2876 shift cycles
   fakeregfile_32x46: 2 macros, worst in +68.6 ps, worst out +400.8 ps
   FLAT TIMING PASS

.. list-table:: Flat timing, ps
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - worst macro path
   * - func
     - SS
     - +49.0
     - +12.6
     - +68.6
   * - mbist
     - SS
     - +36.9
     - +12.6
     - +68.6
   * - func, mbist
     - FF
     - +300.1
     - +5.1
     - +498.0
   * - shift
     - SS
     - +4,693.9
     - +8.1
     -
   * - shift
     - FF
     - +4,807.1
     - +5.8
     -

65 drivers have no parasitics, all full-adder carry outputs without a wire
(27 with no net, 38 with no load), and all 3,984 bank-boundary nets are
annotated on both sides. The least bank budget margin is +18.3 ps
(``u_bank1`` ``gap_rsp_data[98]``, output setup, SS).

Against R20
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - R20
     - R23
   * - bank cells, setup, hold
     - 18,713, +29.5, +6.5
     - 19,097, +18.7, +9.6
   * - top cells, setup, hold
     - 69,128, +30.6, +11.0
     - 75,251, +18.6, +11.6
   * - flat setup, hold, shift hold
     - +7.4, +7.5, +4.0
     - +36.9, +5.1, +5.8
   * - worst macro path in, least bank budget margin
     - +66.0, +28.8
     - +68.6, +18.3
   * - SLVT top, whole block
     - 12.14%, 4.11%
     - 19.11%, 6.43%
   * - top power, IR (VSS, of 0.7 V)
     - 245.43 mW, 1.78%
     - 249.10 mW, 1.77%
   * - outline bank, top (um2)
     - 13,831, 217,440
     - 13,888, 217,906

What was not run or stays open
------------------------------

- Two bank mutants survived sign-off's draw: ``rest[8]`` inverted in
  ``interval_merge``'s ``span``, and the reset value of ``slot_pipe``'s
  ``lookup_segment``. A reading of the RTL and a formal check of each in a
  scratch folder (not committed) found that neither can change an output:
  the first needs unsorted intervals, which no input can make, and the
  second is undone in the next phase before it is read. Sign-off did not
  prove them, and no test was added.
- The lock check was not applicable in the clones, which had no locked
  limits beside them; ``signoff lock`` in the working repository passed.
- The margin fixes of R21 are not in these runs.
