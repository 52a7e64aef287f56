Quilcene-RLCRX
==============

Quilcene-RLCRX is the RLC acknowledged-mode receive reassembly engine of a 5G
NR handset modem, in ASAP7 at 850 MHz. It takes segment descriptors from four
MAC lanes, merges each byte range into the SDU it belongs to, posts completed
SDUs to PDCP out of order, moves the receive window of 32 bearers and builds
STATUS PDUs for the uplink MAC. Eight hardened reassembly banks
(`rlcrx_bank`) sit in four mirrored rows on either side of a north-south
spine in the top (`rlcrx`), with 34 SRAMs, MBIST and full scan.

<img src="doc/images/rlcrx_layout.png" alt="Routed top: eight banks in four rows beside the spine, M6 to M9 and supplies hidden" width="160">

**Status: not signed off (R25, RTL of commit c934236).** Every sign-off
check of both levels and every project check passes except the outline
goals, which stand on the pending list. The locked outlines (13,900 um2 a bank, 218,000 um2 the top)
are those of the RTL at its freeze. Deferred polls are now kept as marks in
the banks' bitmaps (commits a38e14e to c934236), so that any number of polls
can wait exactly as TS 38.322 section 5.3.4 asks; the bank's bit clears add
about 1,050 cells, and at the 54% utilization that the requirements set the
bank is 54.54 by 261.9 um and the top 206.28 by 1,078.38 um. Release 1.0
(tag `v1.0`, run R20) and the sign-off of R24 (both levels SIGNOFF PASS with
the release bars at 5401347) are of earlier RTL.

Every figure below comes from R25: `make signoff RECORD=1` from a fresh
clone of 6a4302f, which built both levels to GDS, ran the bank's sign-off
(SIGNOFF OPEN, 26 checks passed) and every project check (all passed), and
stopped there, because its schedule then took only SIGNOFF PASS. The top's
sign-off then ran by hand in that clone with the schedule's command, after
commit c934236 (a check of the RTL that the gate-level runs tripped before
the reset; the synthesized bank is byte for byte the same). It passed 26
checks with the outline goal open, and failed the levels check only because
the bank's report then predated c934236. The bank's sign-off then ran again
at c934236 (SIGNOFF OPEN, 26 checks passed), and `signoff run --only levels`
on the top read OPEN, carrying the bank's open goal. Both runs' record rows
are in `runs/signoff.csv`. The schedule now goes on past an
OPEN verdict outside a release run. `runs/` has the records; the flow's ECO
stage (`flow/rlcrx/eco.tcl`) runs in every build, and no separate ECO or
metal-change script exists for an older layout.

Targets
-------

| target | limit | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | bank: setup +16.0 ps at SS, hold +8.3 ps at FF in func, mbist and shift; top: setup +38.7 ps at SS, hold +13.0 ps at FF over func, mbist and shift (sign-off's slack check) |
| flat timing across both levels, every mode, all eight banks, extracted parasitics | no negative slack | setup +37.1 ps (func and mbist, SS); hold +11.3 ps (func and mbist, FF), +5.7 ps (shift, SS); the 67 drivers without parasitics have no wire to annotate; all 4,136 bank-boundary nets annotated on both sides |
| bank budgets in all eight placements | hold | every port of every bank in func, mbist and shift at both corners; least +15.9 ps (bank 1 input setup, SS, `mbist_mode`) |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes on both levels |
| port budgets (MAC 590, PDCP 530, uplink 470, through bus 650, AXI 940 ps) | as the limits state | in the top's SDCs, with the scan ports at a quarter period in func and mbist; sign-off's slack and sdc checks pass on the top |
| setup slack on macro paths, func, SS | at least 60 ps | all 34 macros in flat timing: bank SRAMs +106.7 ps in, +349.4 ps out; register files +75.2 ps in, +423.9 ps out; estimates, since the macro views are typical only |
| SLVT share | at most 32% of cells | bank 0.60%, top 23.78%, whole block 7.95% of standard cells |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.097% (sign-off's worst rail); top 1.71% on VDD and 1.78% on VSS, both at the register file `u_rf1`, as sign-off states them against 0.7 V (12.5 mV, 1.98% of 0.63 V) |
| bank utilization | 54% | 53.92% on the routed bank |
| outline | bank at most 13,900 um2, top at most 218,000 um2 (the RTL at its freeze) | **open:** 14,284 um2 (54.54 by 261.9 um), 222,448 um2 (206.28 by 1,078.38 um) |
| channels between banks, bank sites, pin edges | at most 12 um; as planned | 10.26 um between rows; every bank at its site, west R0 and east MY; all ports on their planned edges |
| scan chains | 4 a bank and 4 in the spine, at most 1,500 flops | 36 chains, bank 1,035 flops, spine 1,487 with a lockup latch where a chain passes from clk to axi_clk; all shifted end to end on the final netlists |
| reset | no control output unknown after reset | 11 top and 96 bank control outputs known from cycle 8, on the RTL and the final netlists from an unknown start |
| same-slot merge loop | two cycles | testbench run `merge` asserts one segment every two cycles per bank |
| segment in to delivery out | at most 14 cycles | 10 (`FIGURE latency_max_cycles`) |
| sustained throughput | 4,000 segments per 1,000 cycles | 4,000 |
| MBIST, every macro, pass/fail and first failing address | under 3,000 cycles | 2,575 with all 34 results passing, and stuck bits in every macro kind found and reported, on the RTL and on the final netlists of both levels (sign-off's gate-level runs) |
| cells | about 177,000 (plan: 20,000 a bank, 17,000 spine) | synthesized 155,350 (bank 15,465, spine 31,630); final 239,889 (bank 20,469, top 76,137, without fill and taps); the spine's excess is mostly `win_scan` (18,229), see the specification's Cells and area |
| testbench, coverage, mutants | every run; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs; top 98.7% of lines, 98.0% of branches; bank 98.6% of lines and 98.9% of branches; top 30 of 30 and 20 of 20 mutants caught; bank 29 of 30 and 18 of 20 caught |

Open and closed
---------------

Closed: the specification, interface and review table; both Murphi models
(`make model`, five runs); the reference model; the RTL of every unit with
its 34 SRAMs behind MBIST wrappers; the testbench with twelve passing runs,
with a case for each RTL repair, nine cases for the poll marks and
stuck-at faults in every macro kind; constraints by mode for both levels;
both levels from RTL to GDS; the project's checks of every target that
sign-off does not judge (flat timing with its parasitics, the macro paths
and the bank budgets, the SLVT share, the top's floorplan, the chains, the
routed bank's utilization, the scan shift and the reset checks), each seen
to fail on a damaged input; the hand-off folder (`make handoff`) and the
integration notes (`doc/integration.rst`); CI (`make ci`, passed in 621 s
on a clone of ff65aac with an empty HOME).

Open, and weaknesses found on the way:

- Outlines (pending in `signoff/pending`): the bank is 14,284 um2 against
  13,900 and the top 222,448 um2 against 218,000. Both limits are the
  outlines of the RTL at its freeze; the poll marks grew the bank by about
  1,050 cells, and the requirements hold the bank at 54% utilization. The
  top's spine is 97.2 um instead of 96, which its global route needs.
- The spine holds 5,948 flops, 348 over the plan's 5,600. Its four chains
  of 1,487 stay under the 1,500 that scan allows.
- Three bank mutants survive sign-off's draw: `interval_merge` `rest[8]`
  in `span` and the reset value of `slot_pipe`'s `lookup_segment` (judged
  unable to change an output in R24, by reading and a formal check in a
  scratch folder), and `bmp_port`'s `clear_again` stuck at 0. The last is
  one of the bitmap port's guards for a re-establishment sweep that meets a
  poll mark, a bit clear or a buffered row; the drain keeps every bank idle
  long enough that none is reached (a bounded proof in a scratch folder,
  with one cycle to spare on the completion path), so these lines stay
  uncovered and sign-off did not prove them.
- The case `window_poll_clears` reaches a poll mark waiting on an active
  scanner clear by the timing of its traffic; a change of lane pacing or
  scan latency could leave it passing without reaching that meeting.
- The Murphi models check polls with two SDUs, one mark entry a bank in the
  message model and rows of two bits in the pipeline model; the rule that a
  bit clear starts with the write buffer empty showed no counterexample at
  those sizes.
- The route reserves of the top were cut to 0.20 on M3, 0.10 on M5 and
  0.05 on M7 to end the global route without overflow; detailed routing and
  sign-off's routing check found no violation.
- The `axi_clk` delay chain is sized at the slow corner only, so the
  `axi_clk` registers are clocked ahead of `clk` at the fast corner, which
  costs the crossing hold buffers.
- The margin fixes tried in R21 and run in R22 are not in the repository;
  the records of R21 and R22 describe them.
- The top's IR figures at the banks rest on how the bank's abstract gives
  its supply pins (each 260 um M5 strap written as 5 um segments); with one
  rectangle a strap (R18) the bank pins read 3.3% to 5.8%.
- Each bump's centre, and the feed points that the IR analysis takes from
  it, lie on the edge of its M9 and M8 straps, 0.8 um from the strap centre.
- Sign-off states IR drop against 0.7 V. Against the 0.63 V of the slow
  corner the top's worst point is 1.98%, within its 2.0% share by about
  0.1 mV.
- The clean run's clone had no locked limits beside it, so sign-off's lock
  check was not applicable there.
- The SRAM and register-file views are typical only, with a 10% derate, so
  every macro-path figure is an estimate.
- The per-mode SDCs take the mean clock arrival from a helper of the
  installed sign-off command, so a reader of the hand-off SDCs needs it;
  the hand-off budget SDCs do not.

RTL freeze
----------

The RTL is frozen at commit c934236, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing
test, given in its commit message.

Using the repository
--------------------

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the run that covers each are
in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of
each run that decided something, with excerpts of the sign-off reports.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, the reference model's tests, the bank flow through global placement with its checks, the bank's equivalence proof, and the early sign-off of both levels |
| `make bank` | the bank from RTL to GDS, abstract, timing views and the scan and MBIST maps |
| `make rlcrx-place` | the top through placement, with the bank's views |
| `make rlcrx-grt` | the top through scan stitch, clock trees and global route, which stops on any overflow |
| `make rlcrx-backend rlcrx-spef` | the top through detailed routing, the ECO stage, the final database, GDS, maps, bump feed points, picture and parasitics |
| `make model` | the five runs of the two Murphi models (outside CI, about 17 minutes on four threads) |
| `make flat-timing`, `make scan-shift`, `make xcheck-netlist`, `make xcheck-rtl` | the project's own checks that sign-off does not make, on the final netlists of both levels: flat timing with the unannotated drivers named, the bank-boundary wires and the 34 macros' paths at 60 ps; the scan shift of all 36 chains; the four-state reset checks |
| `make final-checks`, `make rlcrx_bank-check-final` | the SLVT share of each level and of the whole block, the top's bank sites, orientations, channels and pin edges, the 36 chains of at most 1,500 flops, and the routed bank's utilization |
| `make signoff` | both levels from a clean build to GDS, both sign-off runs and every project check, scheduled by `flow/scripts/signoff_all.sh` with pinned job and thread counts; `RELEASE=1` adds the release bars, and `RECORD=1`, in a run of its own, renews `runs/signoff.csv` after a change that moves the main figures; outside a release run a SIGNOFF OPEN verdict lets the run go on and it ends with exit 3; the time of each step goes to `build/closure/steps.tsv` |
| `make handoff` | the hand-off folder `build/handoff/` from the signed-off build, with its manifest and check |
| `signoff run signoff/NAME.toml` | sign-off of one level (`rlcrx_bank` first, then `rlcrx`) |

The hand-off folder holds, for each level, the GDS (the top's with its
banks), the LEF abstract, Liberty views at the slow, fast and typical
corners, the final netlist and its SPEF, the SDC of each mode, the chain
map and the MBIST map, and for the bank its port budgets with the worst
margin of each port in the eight placements, as a table and as an SDC.
`manifest.json` names each file with its sha256, the commit and the
sign-off reports. `doc/integration.rst` is the integrator's guide.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. Synthesis, layout,
simulation and equivalence run on the team's tools, whose versions and
command lines are in `tools/`; OpenROAD, KLayout, Verilator, Python 3 with
pytest, and rumur (the Debian package `rumur`) for `make model` do the rest. `build/` holds every
generated file and is never committed.
