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

**Status: both levels signed off at commit 5401347 (R24).** Two faults of the
window scanner were mended in commit 8b85ecf: a segment dropped for a
slot conflict now runs the t-Reassembly start rule as a placed one does,
and deferred polls keep their SNs in twelve shared entries, so that a
report is triggered only when RX_Highest_Status passes a deferred poll.
Four testbench cases cover them, three of which failed on the RTL before.
The top's floorplan thins the west columns of its middle fence in global
placement, and its ECO stage repairs hold from the input ports to 12 ps.
Both levels were laid out again from RTL (the bank byte for byte as in
R23). `signoff run --record` on the working build renewed the top's
record (commit 5401347), and one `make signoff RELEASE=1` from a fresh clone of 5401347 rebuilt both levels to GDS, gave SIGNOFF PASS on `rlcrx_bank` (28 checks) and on `rlcrx` (29 checks, record 17 of 17) with the release bars, and passed every project check, in 2 h 34 min (9,229 s) on 15 cores. Its final DEF of the top is byte for byte that of the working build. Commits after 5401347 change only documents and pictures. Every figure below comes
from R24. Release 1.0 (tag `v1.0`, run R20) holds the RTL before the
repairs of R23 and R24. `runs/` has the records. The flow's ECO stage
(`flow/rlcrx/eco.tcl`) runs in every build; no separate ECO or
metal-change script exists for an older layout.

Targets
-------

| target | limit | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | bank: setup +18.7 ps at SS, hold +9.6 ps at FF in func, mbist and shift; top: setup +21.7 ps at SS, hold +12.9 ps at FF over func, mbist and shift (sign-off's slack check) |
| flat timing across both levels, every mode, all eight banks, extracted parasitics | no negative slack | setup +44.9 ps (func and mbist, SS); hold +8.5 ps (func, mbist and shift, FF), +1.5 ps (shift, SS); the 74 drivers without parasitics are full-adder carry outputs with no net (37) or no load (37); all 3,984 bank-boundary nets annotated on both sides |
| bank budgets in all eight placements | hold | every port of every bank in func, mbist and shift at both corners; worst +17.6 ps (bank 1 output setup, SS, `gap_rsp_data[86]`) |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes on both levels |
| port budgets (MAC 590, PDCP 530, uplink 470, through bus 650, AXI 940 ps) | as the limits state | in the top's SDCs, with the scan ports at a quarter period in func and mbist; sign-off's slack and sdc checks pass on the top |
| setup slack on macro paths, func, SS | at least 60 ps | all 34 macros in flat timing: bank SRAMs +117.9 ps in, +372.9 ps out; register files +68.4 ps in, +447.3 ps out; estimates, since the macro views are typical only |
| SLVT share | at most 32% of cells | bank 0.19%, top 17.50%, whole block 6.04% of standard cells |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.094% (sign-off's worst rail); top 1.72% on VDD and 1.78% on VSS, both at the register file `u_rf1`, as sign-off states them against 0.7 V (12.4 mV, 1.97% of 0.63 V) |
| bank utilization | 54% | 54.44% on the routed bank |
| outline | bank at most 13,900 um2, top at most 218,000 um2 | 13,888 um2 (53.028 by 261.9 um), 217,906 um2 (202.068 by 1,078.38 um) |
| channels between banks, bank sites, pin edges | at most 12 um; as planned | 10.26 um between rows; every bank at its site, west R0 and east MY; all 1,336 ports on their planned edges |
| scan chains | 4 a bank and 4 in the spine, at most 1,500 flops | 36 chains, bank 1,010 and 1,011 flops, spine 1,468 to 1,470 with a lockup latch where a chain passes from clk to axi_clk; all shifted end to end on the final netlists |
| reset | no control output unknown after reset | 11 top and 96 bank control outputs known from cycle 8, on the RTL and the final netlists from an unknown start |
| same-slot merge loop | two cycles | testbench run `merge` asserts one segment every two cycles per bank |
| segment in to delivery out | at most 14 cycles | 10 (`FIGURE latency_max_cycles`) |
| sustained throughput | 4,000 segments per 1,000 cycles | 4,000 |
| MBIST, every macro, pass/fail and first failing address | under 3,000 cycles | 2,575 with all 34 results passing; the `mbist` run then sticks one bit in bank 5's high intervals (MBIST_RESULT[22] = 0x8000_00C9), and bits in both register files and all four bank 0 macros, and checks every result, on the RTL and on the final netlists of both levels (sign-off's gate-level runs) |
| cells | about 177,000 (plan: 20,000 a bank, 17,000 spine) | synthesized 147,491 (bank 14,410, spine 32,211); final 230,704 (bank 19,097, top 77,928, without fill and taps); the spine's excess is mostly `win_scan` (18,848), see the specification's Cells and area |
| testbench, coverage, mutants | every run; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs; top 98.5% of lines, 97.5% of branches, bank 99.6% and 99.6%; top 30 of 30 and 20 of 20 mutants caught; bank 29 of 30 and 19 of 20 caught |

Open and closed
---------------

Closed: the specification, interface and review table; both Murphi models
(`make model`); the reference model; the RTL of every unit with its 34 SRAMs
behind MBIST wrappers; the testbench with twelve passing runs, with a case
for each RTL repair and stuck-at faults in every macro kind; constraints by
mode for both levels; both levels from RTL to GDS; the sign-off of both
levels with the release bars from a fresh clone (R24), every project check
passing; the project's checks of every target that sign-off does not judge
(flat timing with its parasitics, the macro paths and the bank budgets, the
SLVT share, the top's floorplan, the chains, the routed bank's
utilization, the scan shift and the reset checks), each seen to fail on a
damaged input; the hand-off folder (`make handoff`) and the integration
notes (`doc/integration.rst`); CI (`make ci`).

Open, and weaknesses found on the way:

- The spine holds 5,878 flops, 278 over the plan's 5,600. Its four chains
  of at most 1,470 stay under the 1,500 that scan allows.
- Polls: the scanner holds deferred polls with their SNs in twelve entries
  shared by all bearers, and reports exactly as TS 38.322 section 5.3.4
  asks while at most twelve polls wait or are deferred in the block. A
  poll that finds every entry taken still reports at once, and its bearer
  then reports at every move of RX_Highest_Status until RX_Next_Highest - 1
  is passed. No trigger is lost, but such a bearer can get STATUS PDUs that
  the standard would not send. Exact deferral of any number of polls needs
  a bit per SN and bearer, which the design does not store. The reference
  model keeps every deferred poll, and no testbench case sends more than
  thirteen polls at once (`status_poll_pool` checks the one spill), so
  extra reports beyond that are not checked.
- Two bank mutants survived sign-off's draw (`interval_merge` `rest[8]` in
  `span`, and the reset value of `slot_pipe`'s `lookup_segment`). Both were
  judged unable to change an output, by reading and by a formal check in a
  scratch folder; sign-off itself did not prove them.
- The `axi_clk` delay chain is sized at the slow corner only, so the
  `axi_clk` registers are clocked ahead of `clk` at the fast corner, which
  costs the crossing hold buffers.
- The margin fixes tried in R21 and run in R22 (a shift hold repair against
  the banks' clock, register files repaired to 80 ps, global-route
  estimates from the extraction rules, a setup reserve on the bank outputs)
  are not in the repository; the records of R21 and R22 describe them.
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
  corner the top's worst point is 1.97%, within its 2.0% share by about 0.2 mV.
- The clean runs' clones had no locked limits beside them, so sign-off's
  lock check was not applicable there; `signoff lock` in the working
  repository passed at the same commit.
- The SRAM and register-file views are typical only, with a 10% derate, so
  every macro-path figure is an estimate.
- The per-mode SDCs take the mean clock arrival from a helper of the
  installed sign-off command, so a reader of the hand-off SDCs needs it;
  the hand-off budget SDCs do not.

RTL freeze
----------

The RTL is frozen at commit 8b85ecf, the last commit that changed `rtl/`.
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
| `make model` | the two Murphi models (outside CI, about seven minutes) |
| `make flat-timing`, `make scan-shift`, `make xcheck-netlist`, `make xcheck-rtl` | the project's own checks that sign-off does not make, on the final netlists of both levels: flat timing with the unannotated drivers named, the bank-boundary wires and the 34 macros' paths at 60 ps; the scan shift of all 36 chains; the four-state reset checks |
| `make final-checks`, `make rlcrx_bank-check-final` | the SLVT share of each level and of the whole block, the top's bank sites, orientations, channels and pin edges, the 36 chains of at most 1,500 flops, and the routed bank's utilization |
| `make signoff` | both levels from a clean build to GDS, both sign-off runs and every project check, scheduled by `flow/scripts/signoff_all.sh` with pinned job and thread counts; `RELEASE=1` adds the release bars, and `RECORD=1`, in a run of its own, renews `runs/signoff.csv` after a change that moves the main figures; the time of each step goes to `build/closure/steps.tsv` |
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
