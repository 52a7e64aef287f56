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

**Status: both levels are signed off.** Both levels are routed to GDS.
The bank's sign-off passes (SIGNOFF PASS, R16, and again in R17 on a
rebuild). The top's whole sign-off passes at commit 1c4bdf0 (SIGNOFF
PASS, R19), after the scan ports got their budgets in func and mbist and
the power grid took the worst static IR drop from 10.4% (R17) to 1.78%.
RTL freeze is declared below. The figures below come from the runs named
in each row. R19 built the top from the files of commit b37fd42, with the
bank of R17 and its abstract written again, and ran the top's sign-off at
1c4bdf0, which changed only the pending list. `runs/` has the records.

Targets
-------

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | bank: setup +29.5 ps at SS, hold +6.5 ps at FF in func, mbist and shift (sign-off, R16); top: setup +30.6 ps at SS, hold +11.0 ps at FF over func, mbist and shift (sign-off's slack check; flow's timer +7.4 ps setup, +12.1 ps hold) | R16, R19 |
| flat timing across both levels, every mode, all eight banks | no negative slack | setup +7.4 ps (func and mbist, SS); hold +7.5 ps (func and mbist, FF), +4.0 ps (shift, SS) | R19 |
| bank budgets in all eight placements | hold | every port of every bank in func, mbist and shift at both corners; worst +28.8 ps (bank 0 output hold, SS) | R19 |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes on both levels | R16, R19 |
| port budgets (MAC 590, PDCP 530, uplink 470, through bus 650, AXI 940 ps) | as the limits state | in the top's SDCs, with the scan ports at a quarter period in func and mbist; met in the flat timing of every mode; sign-off's slack and sdc checks pass on the top | R19 |
| setup slack on macro paths, func | at least 60 ps | bank SRAMs +106.2 ps in, +338.1 ps out (R13); top register files +66.0 ps in, over +111.0 ps out (flow's timer; macro views are typical only, so estimates). The banks are partitions, not macros: their ports have +105.9 ps in and +52.7 ps out (R17) | R13, R17, R19 |
| SLVT share | at most 32% | bank 2.8%, top 12.1% of cells | R5, R19 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.094% (sign-off's worst rail); top 1.72% on VDD and 1.78% on VSS, both at the register file `u_rf1`; bank pins 0.38% to 0.51%, spine cells up to 1.56% (sign-off) | R13, R19 |
| bank utilization | 54% | 54.27% on the routed bank | R13 |
| channels between banks | at most 12 um | 10.26 um; the spine is 96 um wide and the die 201.636 um by 1,078.38 um | R15 |
| scan chains | 4 a bank and 4 in the spine, at most 1,500 flops | 36 chains, bank 1,001 flops, spine 1,349 to 1,352 with a lockup latch where a chain passes from clk to axi_clk; all shifted end to end on the final netlists | R16 |
| reset | no control output unknown after reset | 11 top and 96 bank control outputs known from cycle 8, final netlists from an unknown start | R16 |
| same-slot merge loop | two cycles | testbench run `merge` asserts one segment every two cycles per bank | bench |
| segment in to delivery out | at most 14 cycles | 10 (`FIGURE latency_max_cycles`) | bench |
| sustained throughput | 4,000 segments per 1,000 cycles | 4,000 | bench |
| MBIST, every macro | under 3,000 cycles | 2,575, also on the final netlist (sign-off's gate-level runs) | bench, R16 |
| cells | about 177,000 (plan: 20,000 a bank, 17,000 spine) | synthesized 140,940 (bank 14,173, spine 27,556); final 218,832 (bank 18,713, top 69,128, without fill and taps); the spine's excess is mostly `win_scan` (14,294), see the specification's Cells and area | R17, R19 |
| testbench, coverage, mutants | every run; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs; 96.1% of lines, 94.9% of branches; top 30 of 30 and 20 of 20, bank 29 of 30 and 19 of 20 (sign-off) | R16 |

Open and closed
---------------

Closed: the specification, interface and review table; both Murphi models
(`make model`); the reference model; the RTL of every unit with its 34 SRAMs
behind MBIST wrappers; the testbench with twelve passing runs; constraints by
mode for both levels; the bank from RTL to GDS with its abstract, timing
views, chain and MBIST maps, and its whole sign-off, SIGNOFF PASS at
commit 4b60f98 (R16); the top from RTL through scan stitch, clock trees,
global and detailed routing, the ECO stage and GDS (R15 to R19); the top's
whole sign-off, SIGNOFF PASS at commit 1c4bdf0 with its figures recorded
in `runs/signoff.csv` (R19); flat timing of both levels with the bank
budgets in all eight placements, the scan shift of all 36 chains and the
four-state reset check of the final netlists (R19); mutants, with every
top mutant caught; CI (`make ci`).

Open, and weaknesses found on the way:

- The top's IR figures at the banks rest on how the bank's abstract gives
  its supply pins. The analysis draws an instance's current at the middle
  of each pin rectangle; the abstract writes each 260 um M5 strap as 5 um
  segments, so that the current is drawn along the strap as the bank's
  rails draw it. With one rectangle a strap (R18) the bank pins read 3.3%
  to 5.8%, since each bank's 38 mA was then drawn at the middle of its
  straps, through the strap's own metal to the top's nearest stack and
  along one row of the mesh (R18, R19).
- Setup margins of the top are thinner than in R17: the project's flat
  timing gives +7.4 ps in func and mbist at SS (AXI slave to CSR, in the
  middle fence), and the register files' input paths have +66.0 ps against
  the 60 ps target in the flow's timer, with typical-only views. Shift hold
  in flat timing is +4.0 ps at SS (R19).
- Two bank mutants survive, each explained in R12: one is equivalent, and
  one (`interval_merge.sv` line 101) changes only shifts that sorted
  intervals never take.
- The block synthesizes to 140,940 cells against the planned 177,000, and
  routes to 218,832. The bank is 29% under its planned 20,000 with
  `INTERVALS` at its largest value, and the spine 62% over its planned
  17,000 (27,556, inside the sign-off limit of 34,000): the four-lane
  RX_Next_Highest tracking and the 512-bit search of the window scanner are
  the largest parts. The design is neither padded nor cut.
- The SRAM and register-file views are typical only, with a 10% derate, so
  every macro-path figure is an estimate.

RTL freeze
----------

The RTL is frozen at commit 2dd85d7, the last commit that changed `rtl/`.
Routing, sign-off and the project's own checks of both levels (R16 to R19) called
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
| `make flat-timing`, `make scan-shift`, `make xcheck-netlist`, `make xcheck-rtl` | the project's own checks that sign-off does not make, on the final netlists of both levels |
| `make signoff` | every level from a clean build to GDS, the sign-off command on each, then the project's own checks; outside CI |
| `signoff run signoff/NAME.toml` | sign-off of one level (`rlcrx_bank` first, then `rlcrx`); the bank's whole run took 22 minutes at six jobs and the top's 4 hours 35 minutes at fourteen (R19) |

The hand-off views are in `build/`: for each level `final.gds`, `final.def`,
`final.v` and `final.spef`, the chain map `scan_chains.map` and the MBIST
map `mbist_map.txt`, and for the bank its abstract and timing views under
`build/rlcrx_bank/abstract`.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. Synthesis, layout,
simulation and equivalence run on the team's tools, whose versions and
command lines are in `tools/`; OpenROAD, KLayout, Verilator, Python 3 with
pytest, and rumur for `make model` do the rest. `build/` holds every
generated file and is never committed.
