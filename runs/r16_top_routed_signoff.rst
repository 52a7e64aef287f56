R16: the routed top, its flat timing and the first sign-off of both levels
===========================================================================

Both levels were built from an empty build folder at the commits named in
the runs table. The bank came out as in R13: the same worst flow slack of
+29.0 ps, and on the rebuild after its shift constraints changed, the same
final database and GDS. The top routed in detail with no violation, and the
ECO stage, the final database, the GDS, the maps and the parasitics
followed in about five minutes.

Detailed route and ECO
----------------------

Detailed routing ended with 0 violations in 69 s at eight threads. Timed on
extracted wires, the routed top met setup by +30.3 ps in func at SS and
hold by +10.5 ps at FF. The ECO stage then made two repairs that no
ordinary slack shows:

- **Register-file inputs.** The paths into the window scanner's two
  register files had 38.9 ps of setup slack against the 60 ps that the
  specification asks of every macro path in func. The stage repairs them
  with the floor added to the setup uncertainty of the files' clock pins,
  which reached 66.0 ps.
- **Bank outputs.** Flat timing showed that the outputs of banks 0 and 1
  left the spine 50.0 and 24.0 ps more than the bank's output budget (see
  below), although every flat path met timing. The top times each bank by
  its own view and spent the part of the bank's 241 ps that the routed bank
  does not use. The stage now repairs the 65 spine registers that capture a
  bank-output path with under 85 ps of slack, by 80 ps of extra setup
  uncertainty. Those paths went from 6.2 to 87.5 ps. A first try at 60 ps
  left banks 0 and 1 short by 3.7 and 5.4 ps on their ``gap_rsp_data``
  pins, which leave the bank earliest.

.. list-table::
   :header-rows: 1

   * - top (flow's timer, extracted)
     - routed
     - register files repaired
     - bank outputs repaired (final)
   * - func setup SS, hold FF (ps)
     - +30.3, +10.5
     - +6.2, +10.5
     - +23.2, +10.5
   * - shift hold SS, FF (ps)
     - +11.2, +14.5
     - +11.2, +14.5
     - +11.3, +14.5
   * - worst path into a register file (ps)
     - 38.9
     - 66.0
     - 65.7
   * - worst path out of a bank (ps)
     - not measured
     - 6.2
     - 87.5
   * - cells, SLVT share
     - 69,706 at global route, 7.7%
     - not kept
     - 70,210, 7.7%

The register-file repair's own buffering and sizing took the worst func
path elsewhere from +30.3 to +6.2 ps, and the bank-output repair gave most
of that back.

Flat timing and the bank budgets
--------------------------------

``make flat-timing`` links both levels' final netlists, reads the top's
parasitics and the bank's for each of the eight instances, and times every
mode at both corners. Its first run failed every mode by -382.9 ps setup
and -560.0 ps hold on port paths. The check read the constraints before
the trees were marked as built, so each port delay was taken from an ideal
clock edge rather than from the mean clock arrival at the registers. With
that mended, the same layout gave +6.7 ps setup and +8.4 ps hold.

The check now also measures every bank port of each placement against the
bank's own budgets from its SDC. The first measurement failed the outputs
of banks 0 and 1 in func and mbist, and every bank's scan ports in shift by
3.2 to 3.8 ns. The latter were a fault of the bank's shift constraints,
which gave the scan ports the functional 900 ps although the stitch drives
them from tester ports that the top's constraints give 4 ns. They now get
5 ns, and the bank's layout did not change. On the final layout:

.. code-block:: text

   mode    corner   setup WNS  setup TNS  hold WNS  hold TNS unannotated
   func    slow          23.3        0.0      23.1       0.0          65
   func    fast         281.6        0.0       8.6       0.0          65
   mbist   slow          10.6        0.0      23.1       0.0          65
   mbist   fast         281.6        0.0       8.6       0.0          65
   shift   slow        4712.6        0.0       6.7       0.0          65
   shift   fast        4817.6        0.0       8.3       0.0          65

   mode    corner  bank       clock   input_setup    input_hold  output_setup   output_hold  untimed
   func    slow    u_bank0    613.4         131.2         279.0          20.2         117.6       11
   func    slow    u_bank1    612.9          86.9         267.1          19.0         116.4       11
   func    slow    u_bank6    597.1          37.4         115.5          97.1          39.4       11
   func    fast    u_bank2    330.0         412.1          73.9         401.3          10.3       11
   FLAT TIMING PASS

The 65 unannotated drivers are the carry outputs of full and half adders
that drive nothing. The eleven untimed pins of each bank are ``scan_en``
and ``test_mode``, constant in the mode, the constant ``bank_id``, and the
three low bits of ``gap_req_sn`` and ``hole_sn``, which no cell inside the
bank reads.

Scan, reset and MBIST on the final netlists
-------------------------------------------

``make scan-shift`` shifted a pattern through all 36 chains of the final
netlists (32 bank chains of 1,001 flops, spine chains of 1,349 to 1,352),
and ``make xcheck-netlist`` found all 11 top and 96 bank control outputs
known from cycle 8 to 400 after reset from an unknown start. Sign-off's
gate-level runs include the ``mbist`` test on the final netlist, which
passed with 2,575 cycles.

Sign-off
--------

The bank's whole sign-off passed twice: at commit 5bcd06d, after its shift
constraints changed, and at commit 4b60f98, after the testbench change
below, with the figures of R13 (``signoff.csv``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rlcrx_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's first whole run failed four checks, each mended before the next
run:

.. list-table::
   :header-rows: 1

   * - check
     - what it found
     - what followed
   * - structure
     - the three lockup latches of the spine's scan chains, and ``ul_data[63:55]``, constant because a STATUS PDU beat is 55 bits wide
     - both listed under ``[[allow]]`` with their reasons
   * - equiv, rtl
     - the 32 ``scan_in`` pins of the banks, tied to 0 in the RTL and driven from the scan ports by the stitch; behind them the RTL check left 45 registers undecided
     - those pins held at 0 on both sides with ``scan_en`` and ``test_mode``, since a bank never reads them with ``scan_en`` at 0
   * - crossings
     - 3,231 paths between ``axi_clk`` and ``clk``
     - the two clocks declared related, since ``axi_clk`` is ``clk`` divided by two with aligned edges and the SDCs time every path between them in one ``clk`` period

The second whole run, on the final layout at commit d084fe4, passed every
check it reached: lock, size, design, structure, bench, coverage, rtl,
equiv, gatesim, mutants, crossings, grid, lvs, power and placement. Its
DRC, which takes one window of 10 um in five over this die (454 windows),
had checked 268 windows in 105 minutes when the run was stopped by mistake,
together with a third whole run at commit 4b60f98. That third run had
passed lock, size, design, structure, bench, coverage, equiv, rtl, gatesim,
mutants and placement. Its mutants check caught every top mutant, 30 of 30
and 20 of 20, with the register-file MBIST sequencer's ``phase`` stuck at
1 (the survivor of R12) now caught by the ``mbist`` run's stuck-at cell.

The checks that neither whole run finished ran on their own at commit
4b60f98. The DRC run, with twelve windows at a time, took 59 minutes and
failed one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3559 s
           fail rule/M6.W.2: 1402 of 'Max. vertical width of M6 : 640nm' at (81.82, 578.36) in rlcrx, (81.82, 568.36) in rlcrx, (81.82, 588.36) in rlcrx and 1399 more; stock blocks have none
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
           note: 141023 markers lie in 14 rules that stock blocks break too, and are not judged

Every marker sits on an M5 strap of the spine or a bank, under an M8 mesh
stripe. The power grid joins M5 to M8 with stacked vias over the whole
overlap of the two, 1.6 um of the mesh stripe, which leaves an M6 pad 1.536
um tall in every stack, against the 0.64 um that M6.W.2 allows. The
database of the power-grid stage holds 29,811 such pads. With
``-max_rows 2`` on both M5-to-M8 connections of ``flow/rlcrx/pdn.tcl`` the
same stage gave pads of 0.168 um and the same ten PDN-0110 warnings of
slivers at the bank edges. That change is not committed, because the
layout, its IR drop and sign-off have not been run with it. The row
stands in ``signoff/pending``. Detailed routing had reported 0 violations,
so the router's own check did not catch it.

The run of the remaining groups (routing, macros, IR, parasitics,
electrical, corners, slack, clocks, sdc, constrained, exceptions, levels)
passed slack, corners and parasitics after 101 minutes at three jobs, and
failed one electrical item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 6076 s
           fail port_buffers: 22 ports meet logic with no buffer or pad between: mac_desc[116], mac_desc[211], mac_desc[213], mac_desc[216], mac_desc[224] and 17 more
   PASS  parasitics   3 of 3 items passed, 6076 s
   PASS  slack        54 of 54 items passed, 6078 s
   PASS  corners      14 of 14 items passed, 6078 s

Those ports already fed logic directly in the clock-tree stage's database,
next to their own input buffer (``mac_desc[116]`` drives an OR2, an AO21
and a BUFx2 there), so a repair before the clock tree put logic on the
port nets. The port buffers must be kept, or put back, before routing.
The row stands in ``signoff/pending``. The IR drop, grid, routing, macros,
clocks, sdc, constrained, exceptions and levels groups of this run had not
ended when this record was written. The worst slacks of its timing reports
were:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup, hold (ps)
     - TT setup, hold (ps)
     - FF setup, hold (ps)
   * - func
     - +42.2, +23.2
     - +193.9, +13.3
     - +273.9, +9.5
   * - mbist
     - +42.2, +23.2
     - +193.9, +13.3
     - +273.9, +9.5
   * - shift
     - +4,688.3, +22.3
     - +4,754.2, +14.6
     - +4,791.3, +11.8

These are the sign-off timer's own reports on its own extraction, with the
banks timed by their views.

So the top is not signed off. Its DRC fails on M6.W.2 and its electrical
check on 22 unbuffered input ports, and the checks that passed did so in
three runs, each of which was stopped or limited with ``--only``. A whole
run of the top took over two hours on this machine at
four jobs, most of it DRC.

Testbench
---------

The ``mbist`` run now also arms a stuck-at cell in register file ``u_rf0``
(word 21, bit 37, stuck at 0) at 6,500 ns, after its fault-free MBIST has
ended at 5,036.8 ns, and runs MBIST again. It expects the file's result to
read ``0x8000_0015`` and the other 33 results to read 0. On the sequencer
with ``phase`` stuck at 1, which skips the read of every March element but
the last, the run fails with "MBIST passes with a stuck-at cell in a
register file"; on the RTL it passes. The stuck-at-1 case of the same cell
passes on that mutant, because the last element still reads 0, so it was
not kept. The run fails if the fault-free part runs past the arming time,
which was seen with the time set at 4,000 ns.

CI (``.ci/run``, with an empty home folder) passed at commit 4b60f98.
