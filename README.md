Quilcene-RLCRX
==============

Quilcene-RLCRX is the RLC acknowledged-mode receive reassembly engine of a 5G
NR handset modem, in ASAP7 at 850 MHz. It takes segment descriptors from four
MAC lanes, merges each byte range into the SDU it belongs to, posts completed
SDUs to PDCP out of order, moves the receive window of 32 bearers and builds
STATUS PDUs for the uplink MAC. Eight hardened reassembly banks
(`rlcrx_bank`) sit in four mirrored rows on either side of a north-south
spine in the top (`rlcrx`), with 34 SRAMs, MBIST and full scan.

![Routed reassembly bank, macro column on the west edge and pins on the spine edge](doc/images/rlcrx_bank_layout.png)

**Status: not signed off.** The bank is complete to GDS and signed off
(R12, and again with the gap-bus change in R13). The top is placed, clocked
and globally routed with every timing floor met, but its global route still
ends one track over at two places (R14), so detailed routing has not
started and the top has no GDS or sign-off yet. RTL freeze is not declared.
The figures below come from the runs named in each row, the latest at commit
be8b61a, and `runs/` has their records.

Targets
-------

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns | bank: setup +29.5 ps at SS, hold +6.5 ps at FF in func, mbist and shift (sign-off); top: setup +40.3 ps at SS, hold +7.6 ps at FF on global routes (flow's timer) | R13, R14 |
| uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes on the bank | R5 |
| port budgets (MAC 590, PDCP 530, uplink 470, through bus 650, AXI 940 ps) | as the limits state | in the top's SDCs; sign-off not yet run on the top | open |
| bank utilization | 54% | 54.27% on the routed bank | R13 |
| channels between banks | at most 12 um | 10.26 um; the spine is 80 um wide and the die 185.652 um by 1,078.38 um | R2, R13 |
| bank budgets in all eight placements | hold | not judged: needs the routed top and flat timing | open |
| flat timing across both levels, every mode | no negative slack | script ready (`make flat-timing`), not run: no routed top | open |
| setup slack on macro paths, func | at least 60 ps | bank: +106.2 ps into, +338.1 ps out of the SRAMs (flow's timer, routed; SRAM views are typical only, so estimates) | R13 |
| SLVT share | at most 32% | bank 2.8% routed; top 29.2% at global route | R5, R14 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.094% (sign-off's worst rail); top not run | R13 |
| same-slot merge loop | two cycles | testbench run `merge` asserts one segment every two cycles per bank | bench |
| segment in to delivery out | at most 14 cycles | 10 (`FIGURE latency_max_cycles`) | bench |
| sustained throughput | 4,000 segments per 1,000 cycles | 4,000 | bench |
| MBIST, every macro | under 3,000 cycles | 2,575 | bench |
| scan chains | 4 a bank and 4 in the spine, at most 1,500 flops | bank 4 x 1,001, shifted end to end on the routed netlist; spine 1,352 at most with lockup latches where a chain passes from clk to axi_clk, stitched in R14's build | R5, R14 |
| cells | 20,000 a bank, 17,000 spine (plan) | bank 14,173 synthesized; spine 27,556 synthesized, 5,405 flops, 73,190 at global route with taps and buffers | R13, R14 |
| testbench, coverage, mutants | every run; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs; 95.9% of lines, 94.7% of branches (R8); top 29 of 30 and 20 of 20, bank 29 of 30 and 19 of 20 (sign-off) | R8, R12, R13 |

Open and closed
---------------

Closed: the specification, interface and review table; both Murphi models
(`make model`); the reference model; the RTL of every unit with its 34 SRAMs
behind MBIST wrappers; the testbench with twelve passing runs; constraints by
mode for both levels; the bank flow to GDS with its views, chain and MBIST
maps, and its whole sign-off (R12, R13); the top flow through the clock tree and
global route; CI (`make ci`, about 14 minutes); the four-state reset check
on the RTL, which passes.

Open, each listed in `signoff/pending` or below:

- The top's detailed routing, GDS and sign-off. Global route ends one track
  over at two gcell edges (R14), and the stage does not hand that to
  detailed routing. From 1,133 places in R10, the fixes were: placement
  keeps the netlist and frees the fences afterwards, the channels beside the
  banks are blocked, the upper layers keep fewer spare tracks, the spine is
  80 um wide (R11), and the banks' gap buses are merged with OR gates placed
  along the spine (R13, R14). What is left is the mouth of the west channel,
  where 185 ports turn into the spine beside a strap column with fewer
  tracks; R14 names the trials that did not clear it.
- Flat timing across both levels, the bank budgets in all eight placements,
  the scan shift simulation of the top and the four-state check of the final
  netlists: the scripts exist (`make flat-timing` reads each level's
  `final.spef`), the routed top does not.
- Three mutants survive, each explained in R12 (one equivalent, one
  unreachable from the ports, one needing a memory fault that the macro
  models cannot inject).
- The spine is 27,556 cells against the planned 17,000, inside the limit of
  34,000: the four-lane RX_Next_Highest tracking and the 512-bit search of the
  window scanner are the largest parts.
- RTL freeze is not declared: the top is not routed, and its routing may
  still call for a change of the spine.

Using the repository
--------------------

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the run that covers each are
in `doc/design_review.rst`. `runs/` keeps the table of runs and a record of
each run that decided something.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, the reference model's tests, the bank flow through global placement with its checks, the bank's equivalence proof, and the early sign-off of both levels |
| `make bank` | the bank from RTL to GDS, abstract, timing views and the scan and MBIST maps |
| `make rlcrx-place` | the top through placement, with the bank's views |
| `make rlcrx-grt` | the top through scan stitch, clock tree and global route, which stops on any overflow |
| `make model` | the two Murphi models (outside CI, about seven minutes) |
| `make xcheck-rtl`, `make scan-shift`, `make flat-timing` | the project's own checks that sign-off does not make |
| `make signoff` | every level from a clean build to GDS, the sign-off command on each, then the project's own checks; outside CI, and its failures are the next work |
| `signoff run signoff/NAME.toml` | sign-off of one level (`rlcrx_bank` first, then `rlcrx`) |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. Synthesis, layout,
simulation and equivalence run on the team's tools, whose versions and
command lines are in `tools/`; OpenROAD, KLayout, Verilator, Python 3 with
pytest, and rumur for `make model` do the rest. `build/` holds every
generated file and is never committed.
