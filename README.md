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

**Status: release 1.0, signed off at both levels.** One `make signoff
RELEASE=1` from a fresh clone with an empty `build/`, at commit 4257d10
(R20), rebuilt both levels to GDS and gave SIGNOFF PASS on `rlcrx_bank`
and on `rlcrx` with the release bars, and every project check passed, in
4 h 03 min (14,558 s) on 15 cores. The rebuilt layouts are those of R17 (bank) and
R19 (top), byte for byte. Release 1.0 is tagged `v1.0`; commits after
4257d10 up to the tag change only documents. Every figure below comes
from R20 unless its row names another run. `runs/` has the records and
`doc/release_1.0.rst` the release note.

Targets
-------

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | bank: setup +29.5 ps at SS, hold +6.5 ps at FF in func, mbist and shift; top: setup +30.6 ps at SS, hold +11.0 ps at FF over func, mbist and shift (sign-off's slack check) | R20 |
| flat timing across both levels, every mode, all eight banks, extracted parasitics | no negative slack | setup +7.4 ps (func and mbist, SS); hold +7.5 ps (func and mbist, FF), +4.0 ps (shift, SS); the 55 drivers without parasitics are full-adder carry outputs with no net or no load; all 3,816 bank-boundary nets annotated on both sides | R20 |
| bank budgets in all eight placements | hold | every port of every bank in func, mbist and shift at both corners; worst +28.8 ps (bank 0 output setup, SS) | R20 |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes on both levels | R20 |
| port budgets (MAC 590, PDCP 530, uplink 470, through bus 650, AXI 940 ps) | as the limits state | in the top's SDCs, with the scan ports at a quarter period in func and mbist; sign-off's slack and sdc checks pass on the top | R20 |
| setup slack on macro paths, func, SS | at least 60 ps | all 34 macros in flat timing: bank SRAMs +106.2 ps in, +338.1 ps out; register files +66.0 ps in (`u_rf0`), +443.8 ps out; estimates, since the macro views are typical only | R20 |
| SLVT share | at most 32% of cells | bank 0.41%, top 12.14%, whole block 4.11% of standard cells | R20 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.094% (sign-off's worst rail); top 1.72% on VDD and 1.78% on VSS, both at the register file `u_rf1`, as sign-off states them against 0.7 V (12.4 mV, 1.98% of 0.63 V); bank pins 0.38% to 0.51% | R20, R19 |
| bank utilization | 54% | 54.27% on the routed bank | R20 |
| outline | bank at most 13,900 um2, top at most 218,000 um2 | 13,831 um2 (52.812 by 261.9 um), 217,440 um2 (201.636 by 1,078.38 um) | R20 |
| channels between banks, bank sites, pin edges | at most 12 um; as planned | 10.26 um between rows; every bank at its site, west R0 and east MY; all 1,336 ports on their planned edges | R20 |
| scan chains | 4 a bank and 4 in the spine, at most 1,500 flops | 36 chains, bank 1,001 flops, spine 1,349 to 1,352 with a lockup latch where a chain passes from clk to axi_clk; all shifted end to end on the final netlists | R20 |
| reset | no control output unknown after reset | 11 top and 96 bank control outputs known from cycle 8, on the RTL and the final netlists from an unknown start | R20 |
| same-slot merge loop | two cycles | testbench run `merge` asserts one segment every two cycles per bank | R20 |
| segment in to delivery out | at most 14 cycles | 10 (`FIGURE latency_max_cycles`) | R20 |
| sustained throughput | 4,000 segments per 1,000 cycles | 4,000 | R20 |
| MBIST, every macro | under 3,000 cycles | 2,575, with all 34 results read as passing, on the RTL and on the final netlists (sign-off's gate-level runs) | R20 |
| cells | about 177,000 (plan: 20,000 a bank, 17,000 spine) | synthesized 140,940 (bank 14,173, spine 27,556); final 218,832 (bank 18,713, top 69,128, without fill and taps); the spine's excess is mostly `win_scan` (14,294), see the specification's Cells and area | R20 |
| testbench, coverage, mutants | every run; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs; top 96.1% of lines, 94.9% of branches, bank 99.1% and 99.1%; top 30 of 30 and 20 of 20 mutants caught; bank 29 of 30 and 19 of 20 caught, the one left in each set proved equivalent by sign-off | R20 |

Open and closed
---------------

Closed: the specification, interface and review table; both Murphi models
(`make model`); the reference model; the RTL of every unit with its 34 SRAMs
behind MBIST wrappers; the testbench with twelve passing runs; constraints by
mode for both levels; both levels from RTL to GDS; the closure run (R20):
one `make signoff` from a fresh clone, both levels SIGNOFF PASS with the
release bars, every project check passing; the project's checks of every
target that sign-off does not judge (flat timing with its parasitics, the
macro paths and the bank budgets, the SLVT share, the top's floorplan, the
chains, the routed bank's utilization, the scan shift and the reset
checks), each seen to fail on a damaged input; the hand-off folder
(`make handoff`) and the integration notes (`doc/integration.rst`);
release 1.0; CI (`make ci`).

Open, and weaknesses found on the way:

- The margins below meet their targets but are thin, and their causes are
  known (R21): flat setup +7.4 ps (the `axi_clk`-to-`clk` crossing carries
  25 hold buffers, 17 of them from hold repair on global-route estimates
  that put the `clk` tree 37 to 52 ps late), flat shift hold +4.0 ps, and
  +66.0 ps into the register files, where the ECO repair stops. The branch
  `margins-eco` holds the fixes: estimates from the extraction rules at
  global route, a shift hold repair against the banks' clock, the
  register files repaired to 80 ps, and the bank outputs' setup reserve
  kept through the ECO's hold repair. On a routed trial its flat timing
  gives setup +33.6 ps, hold +10.2 ps, shift hold +10.2 ps, macro paths
  +81.0 ps and a least bank budget margin of +21.3 ps, and sign-off's
  eight timing groups pass on it (setup +30.2 ps, hold +12.7 ps). It has
  had no whole sign-off, so it is not on the main line. A clean `make
  signoff` of the merge (R22) rebuilt that layout exactly, passed the
  bank's sign-off and every project check, and passed every group of the
  top's sign-off but the record check, which failed because the top's cell
  area is 4.5% below the recorded figure; the merge waits for a whole run
  with `--record`.
- The `axi_clk` delay chain is sized at the slow corner only, so the
  `axi_clk` registers are clocked 35 ps ahead of `clk` at the fast corner,
  which costs the crossing about eight hold buffers even on the branch.
- The top's IR figures at the banks rest on how the bank's abstract gives
  its supply pins. The analysis draws an instance's current at the middle
  of each pin rectangle; the abstract writes each 260 um M5 strap as 5 um
  segments, so that the current is drawn along the strap as the bank's
  rails draw it. With one rectangle a strap (R18) the bank pins read 3.3%
  to 5.8%.
- Each bump's centre, and the feed points that the IR analysis takes from
  it, lie on the edge of its M9 and M8 straps, 0.8 um from the strap
  centre that the bump lattice intends; the grid's offset is taken as a
  strap edge. IR passes with the points so placed.
- Sign-off states IR drop against 0.7 V. Against the 0.63 V of the slow
  corner the top's worst point is 1.98%, within its 2.0% share by 0.15 mV.
- The clean run's clone had no locked limits beside it, so sign-off's lock
  check was not applicable there; `signoff lock` in the working repository
  passed at the same commit.
- The SRAM and register-file views are typical only, with a 10% derate, so
  every macro-path figure is an estimate.
- The per-mode SDCs take the mean clock arrival from a helper of the
  installed sign-off command, so a reader of the hand-off SDCs needs it;
  the hand-off budget SDCs do not.

RTL freeze
----------

The RTL is frozen at commit 2dd85d7, the last commit that changed `rtl/`.
Routing, sign-off and the project's own checks of both levels (R16 to R21) called
for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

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
| `make model` | the two Murphi models (outside CI, about seven minutes) |
| `make flat-timing`, `make scan-shift`, `make xcheck-netlist`, `make xcheck-rtl` | the project's own checks that sign-off does not make, on the final netlists of both levels: flat timing with the unannotated drivers named, the bank-boundary wires and the 34 macros' paths at 60 ps; the scan shift of all 36 chains; the four-state reset checks |
| `make final-checks`, `make rlcrx_bank-check-final` | the SLVT share of each level and of the whole block, the top's bank sites, orientations, channels and pin edges, the 36 chains of at most 1,500 flops, and the routed bank's utilization |
| `make signoff` | both levels from a clean build to GDS, both sign-off runs and every project check, scheduled by `flow/scripts/signoff_all.sh` with pinned job and thread counts; `RELEASE=1` adds the release bars; the time of each step goes to `build/closure/steps.tsv` |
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
