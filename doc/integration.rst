Chip integration
================

Quilcene-RLCRX is the RLC acknowledged-mode receive reassembly engine of a 5G NR handset modem. You take it as one hard block, ``rlcrx``, built in ASAP7 for 850 MHz (1.176 ns) at SS, 0.63 V and 100 C. Eight hardened reassembly banks (``rlcrx_bank``) stand in four rows on either side of a north-south spine. The spine holds the MAC lanes, the segment crossbar, the window scanner with its two register files, the STATUS builder, the delivery arbiter, the register block, the MBIST sequencer and the three stages of a through bus that belongs to another block. Segment descriptors enter at the south edge, deliveries and STATUS PDUs leave at the north edge, and the register and test ports come in from the west.

The block is not signed off. In run R25, at the commit named in the README, both levels passed every sign-off check but the outline goals, which stand on the pending list because the locked outlines are those of the RTL at its freeze, and every project check passed. Release 1.0 (tag ``v1.0``) and the signed-off run R24 are of earlier RTL, and the figures below are those of R25 unless a row names another run. Runs are named as in the project's table of runs. The protocol is described in the specification, and the ports, formats and registers in the Interface document. This guide covers what you need to place, supply, clock, constrain and test the block.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Item
     - Value
     - Run
   * - Die
     - 206.28 µm by 1,078.38 µm (222,448 µm²)
     - R25
   * - Spine
     - 97.2 µm wide, from x = 54.54 µm to x = 151.74 µm
     - R25
   * - Banks
     - 54.54 µm by 261.9 µm, in rows at a pitch of 272.16 µm with channels of 10.26 µm
     - R25
   * - Cells
     - 76,137 in the top with buffers and clock tree, and 20,469 in each bank
     - R25
   * - Signal routing
     - M2 to M7 in the top, M1 to M5 inside the banks
     - R25
   * - Supply mesh
     - M8 and M9 over the whole die
     - R25

Bank b sits in row b/2, counted from the south. Even banks are on the west side and placed R0. Odd banks are on the east side and placed MY, which turns both banks of a row toward the spine. The two register files stand in the middle of the spine, one on each side of the channel between rows 1 and 2.

Pins
----

Each interface enters the spine at the end where its data flows. The south and north pins lie on M5 and M7, and the west pins on M4 and M6. The east edge has no pins. The positions below are those of the R25 layout, and the pin shapes are in the block's LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 48

   * - Edge
     - Span
     - Layers
     - Ports
   * - South
     - x = 69.7 µm to 138.0 µm (664 pins)
     - M5, M7
     - ``mac_valid[3:0]``, ``mac_ready[3:0]``, ``mac_desc[383:0]``, ``thru_in[271:0]``
   * - North
     - x = 72.5 µm to 140.6 µm (487 pins)
     - M5, M7
     - ``pdcp_valid[1:0]``, ``pdcp_ready[1:0]``, ``pdcp_desc[127:0]``, ``ul_valid``, ``ul_ready``, ``ul_last``, ``ul_data[63:0]``, ``ul_budget[15:0]``, ``thru_out[271:0]``
   * - West
     - y = 534.2 µm to 544.3 µm, in the channel between rows 1 and 2 (185 pins)
     - M4, M6
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``test_mode``, ``scan_en``, ``mbist_mode``, ``scan_in[35:0]``, ``scan_out[35:0]`` and the 106 AXI4-Lite pins (``s_axi_*``)

All outputs come from flops except ``scan_out``. Each signal port drives or is driven by one buffer inside the block, except ``clk``, which is the root of its clock tree, and ``mbist_mode``, which feeds one register directly (R25). The nine bits ``ul_data[63:55]`` are tied to 0, because a STATUS PDU beat is 55 bits wide. The bit fields of the descriptors and of the STATUS stream are given in the Interface document (Formats).

Supplies and bumps
------------------

The block has one supply pair, VDD and VSS, in one voltage domain. Its supply pins are the M9 straps of the mesh, 1.6 µm wide, one of each net every 10 µm and VSS 5 µm from VDD, over the full height of the die. The mesh reaches the banks' M5 straps through stacked vias.

Power enters at flip-chip bumps on M9. The bumps are 16 µm wide and take alternate points of a 25 µm lattice centred on the die, VDD where both indexes are even and VSS where both are odd. Each rail therefore has a bump at a pitch of 50 µm, which gives 88 VDD and 84 VSS bumps on this die (R25).

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Bump centres (µm)
   * - VDD
     - 88, in 4 columns and 22 rows
     - x = 15.60 + 50i, y = 14.16 + 50j
   * - VSS
     - 84, in 4 columns and 21 rows
     - x = 40.60 + 50i, y = 39.16 + 50j

The IR analysis feeds each bump at three points on its M9 strap and takes these points as ideal supplies. The figures below hold for this bump plan, and any drop in the package or in the chip's bump network comes on top of them.

The static IR limit is 3% of 0.63 V (18.9 mV). It is split into 1.0% (6.3 mV) inside a bank and 2.0% (12.6 mV) at the top, because the two drops add. The analysis draws 252.0 mW from the sustained workload (R25, see Power). Note that sign-off states each drop as a share of 0.7 V. The worst point at the top, 12.5 mV, reads 1.78% there and is 1.98% of 0.63 V, inside the top's 12.6 mV. Rows marked R23 in the table were not measured again.

.. list-table::
   :header-rows: 1

   * - Point
     - VDD
     - VSS
     - Run
   * - Register file ``u_rf1``, worst of the top
     - 1.708% (12.0 mV)
     - 1.779% (12.5 mV)
     - R25
   * - Register file ``u_rf0``
     - 1.654%
     - 1.691%
     - R23
   * - Bank supply pins
     - 0.38% to 0.52%
     - 0.40% to 0.52%
     - R23
   * - Spine cells, worst
     - 1.48%
     - 1.36%
     - R23
   * - Inside a bank, worst (leaf clock buffers)
     - 0.095% (0.66 mV)
     - 0.097% (0.68 mV)
     - R25

The top's figures at the banks rest on how the bank's abstract gives its supply pins. The analysis draws the current of an instance at the middle of each rectangle of its supply pins. The abstract writes each 260 µm M5 strap of the bank as abutting 5 µm segments, and the current is then drawn along the strap, as the bank's rails draw it. With one rectangle a strap, the bank pins read 3.3% to 5.8% (R18), because each bank's 38 mA was drawn at the middle of its straps. If you run an IR analysis that takes the banks from their abstract, it must read the segmented pins to reproduce the figures above.

Clocks
------

The block has two clocks and no synchronizer between them.

.. list-table::
   :header-rows: 1

   * - Port
     - Period in func and mbist
     - Source
   * - ``clk``
     - 1.176 ns (850 MHz)
     - Core clock
   * - ``axi_clk``
     - 2.352 ns
     - ``clk`` divided by two in the chip, with rising edges aligned to ``clk``

The constraints give ``axi_clk`` a clock of twice the period whose edges fall on those of ``clk``, and keep the two clocks related. A path between the domains is therefore an ordinary single-cycle path of one ``clk`` period (1.176 ns). In ``shift`` the tester drives both ports with one 100 MHz clock, and your clocking must be able to put the same scan clock on both ports.

Inside the block, the ``axi_clk`` tree is delayed at its root until its registers are clocked with those of ``clk``. The banks hang on a separate trunk along the spine, which is balanced so that the banks' registers, behind the bank's internal insertion delay, are clocked with the spine's. The table gives the mean clock arrival at the registers, counted from the clock port.

.. list-table::
   :header-rows: 1

   * - Tree
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, registers of the top
     - 662.4 ps
     - 486.2 ps
     - 383.4 ps
     - R25
   * - ``axi_clk``, registers of the top
     - 638.9 ps
     - 444.0 ps
     - 332.7 ps
     - R25
   * - bank, from its clock pin to its registers
     - 269.1 ps
     - 191.4 ps
     - 147.5 ps
     - R25

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Value
     - Run
   * - Skew of the top's trees
     - 75.8 ps
     - R23
   * - Port registers of ``clk``, farthest from the mean arrival (SS)
     - 13.3 ps, against at most 58.8 ps
     - R25
   * - Port registers of ``axi_clk``, farthest from the mean arrival (SS)
     - 0.9 ps, against at most 117.6 ps
     - R25
   * - Clock slew at the registers, worst (TT)
     - 23.9 ps, against at most 60 ps
     - R25
   * - Skew of the bank's tree
     - 19.3 ps
     - R25

Your clock tree must balance two things. First, the rising edges of ``clk`` and ``axi_clk`` must arrive aligned at the block's two ports, which means that the divider's delay must be balanced in the chip's tree. Any skew between the ports comes out of the paths between the domains. The worst path of the flat timing of R25 is not one of them (+37.1 ps at SS), and sign-off gives +38.7 ps of setup slack overall. Second, the port budgets count from the mean clock arrival at the block's registers, not from the clock port. The registers of your logic that drive or capture the block's ports must therefore be clocked at the block's insertion delay (662.4 ps at SS for ``clk`` and 638.9 ps for ``axi_clk``), or you must allow for the difference in those paths.

Resets
------

Nothing in the block is asynchronous. Both resets are synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. The clock of each reset must therefore run while the reset is low. ``rst_n`` passes two register stages in the spine and one in each bank. The table gives what each input does when it acts alone.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Input
     - Clock
     - Effect alone
   * - ``rst_n``
     - ``clk``
     - Resets the core domain. ``mac_ready``, ``pdcp_valid`` and ``ul_valid`` go low within four cycles. Segments in flight, queued deliveries and STATUS beats are discarded, counters clear and configuration registers return to their reset values. The initialization sweep then runs for 256 cycles, and ``mac_ready`` rises 256 to 270 cycles after ``rst_n`` rises. The AXI port accepts no address until the sweep ends, and a request already handed to the core completes when the core reset ends.
   * - ``axi_rst_n``
     - ``axi_clk``
     - Clears the AXI protocol state alone. ``s_axi_bvalid`` and ``s_axi_rvalid`` go low and a transaction in flight is abandoned without a response. A write already handed to the core still takes effect. Configuration lives in the core domain and is kept.
   * - ``mbist_mode`` high
     - ``clk``
     - Holds the functional units in reset within four cycles, with the same outputs as ``rst_n`` low. Configuration and counters are kept, and the AXI port keeps working. When the mode ends, the sweep runs as after ``rst_n``.

Neither reset acts on the through bus (see Through bus). An AXI request is accepted in the first ``axi_clk`` cycle after ``axi_rst_n`` rises, and a descriptor in the first cycle in which ``mac_ready`` is high.

Port budgets
------------

The constraints give each interface an outside delay, which is the part of the cycle that your logic and wiring may take. Each delay is counted from the mean clock arrival at the block's registers of the named clock, and the minimum delays are 0 ps on both sides. The SDCs take that arrival from the sign-off command's helper, which they source. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs with a load of 5 fF. The same budgets stand under ``[[timing.port]]`` in the top's sign-off configuration (``signoff/rlcrx.toml``), and sign-off's sdc check passed on them in R25.

.. list-table::
   :header-rows: 1
   :widths: 28 28 10 14 20

   * - Interface
     - Ports
     - Clock
     - Outside delay, each way
     - Left for the block after 35 ps uncertainty
   * - MAC lanes
     - ``mac_valid``, ``mac_desc`` in, ``mac_ready`` out
     - ``clk``
     - 590 ps
     - 551 ps
   * - PDCP
     - ``pdcp_ready`` in, ``pdcp_valid``, ``pdcp_desc`` out
     - ``clk``
     - 530 ps
     - 611 ps
   * - Uplink MAC
     - ``ul_ready``, ``ul_budget`` in, ``ul_valid``, ``ul_last``, ``ul_data`` out
     - ``clk``
     - 470 ps
     - 671 ps
   * - Through bus
     - ``thru_in``, ``thru_out``
     - ``clk``
     - 650 ps
     - 491 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 940 ps
     - 1,377 ps
   * - Core reset and mode pins
     - ``rst_n``, ``test_mode``, ``scan_en``, ``mbist_mode``
     - ``clk``
     - 588 ps
     - 553 ps
   * - AXI reset
     - ``axi_rst_n``
     - ``axi_clk``
     - 1,176 ps
     - 1,141 ps
   * - Scan data
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 294 ps
     - 847 ps

These budgets hold in ``func`` and ``mbist``. In ``shift`` the tester applies all inputs and strobes all outputs 4 ns after the edge of the 10 ns scan clock. The scan ports carry no functional data in ``func`` and ``mbist``, and they get a quarter period there for the chip's scan multiplexers next to the ports.

The constraints are in the repository, one file for each mode:

* ``flow/constraints/rlcrx_func.sdc``
* ``flow/constraints/rlcrx_mbist.sdc``
* ``flow/constraints/rlcrx_shift.sdc``

A minimum delay of 0 ps means that an input must not change before the block's mean clock arrival, and that the block holds an output until that instant.

Through bus
-----------

``thru_in`` enters at the south edge and ``thru_out`` leaves at the north edge, both 272 bits wide. The top carries the bus through three register stages in the spine, at its south end, its middle and its north end (816 flops), all on ``clk``. In the functional and MBIST modes ``thru_out`` equals ``thru_in`` of three ``clk`` cycles earlier. The stages have no reset and no clock gate. Neither ``rst_n`` nor ``mbist_mode`` acts on them, and they flush from ``thru_in`` within three cycles. The stages are scan flops on the spine's chains, so the bus carries chain data while ``scan_en`` is high. Each end gets the 650 ps budget of the table above.

Scan
----

Scan is full. Clock gates take ``test_mode`` on their test enable, and the mode pins must stay static within a test.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
   * - functional
     - 0
     - 0
     - 0
   * - MBIST
     - 0
     - 0
     - 1
   * - scan shift
     - 1
     - 1
     - 0

The block has 36 chains. Chains 4b to 4b+3 belong to bank b, and chains 32 to 35 to the spine. The table gives the chains of the R25 layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain
     - Note
   * - 0 to 31
     - 1,035
     - four a bank
   * - 32
     - 1,487
     -
   * - 33 to 35
     - 1,487
     - one lockup latch each

A spine chain passes from ``clk`` flops to ``axi_clk`` flops behind a lockup latch, since both ports carry one 100 MHz clock in shift. Because the ASAP7 scan flop has only a QN output, a chain inverts at each flop, and your patterns must expect it. All 36 chains were shifted end to end on the final netlists of both levels (R25). The chain map lists the flops of each chain in order.

MBIST
-----

Each bank has a March C- controller for its four SRAMs, and the spine's sequencer runs a ninth on the two register files, 34 macros in all. MBIST runs at the functional clock. To run it, you:

#. Raise ``mbist_mode`` and hold it. The functional units are held in reset, and ``mac_ready``, ``pdcp_valid`` and ``ul_valid`` stay low.
#. Write 1 to CTRL bit 0 (mbist_start) over AXI4-Lite. All nine controllers start together.
#. Poll STATUS until bit 4 (mbist_done) reads 1. Bit 5 (mbist_pass) then gives the verdict for all 34 macros.
#. Read MBIST_RESULT[0] to MBIST_RESULT[33] to find the failing macro and its first failing address.
#. Lower ``mbist_mode``. The initialization sweep restores the macros, which MBIST has overwritten, and configuration and counters are kept.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Address
     - Register
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - Reads 0x524C4358
   * - 0x004
     - STATUS
     - RO
     - 2 mbist_mode, 3 mbist_running, 4 mbist_done, 5 mbist_pass
   * - 0x008
     - CTRL
     - WO
     - 0 mbist_start, which acts only while ``mbist_mode`` is 1
   * - 0x100 + 4m
     - MBIST_RESULT[m]
     - RO
     - m = 0 to 33. 31 fail, 7:0 first failing address.

For bank b, macro 4b is the tag, 4b+1 the low intervals, 4b+2 the high intervals and 4b+3 the bitmap. Macros 32 and 33 are the register files ``u_rf0`` and ``u_rf1``. A macro with a single stuck bit reports that bit's word, because March C- first reads the opposite value there (element 1 for a bit stuck at 1, element 2 for a bit stuck at 0). For example, with bit 97 of word 201 of bank 5's high intervals stuck at 1, MBIST_RESULT[22] reads 0x8000_00C9, STATUS bit 5 is 0 and the other 33 results read 0.

A run ends in under 3,000 cycles. It took 2,575 cycles in the testbench and on the final netlist (R25). If a controller has not reported 2,990 cycles after the start, the sequencer ends the run and marks that controller's macros as failed. A start written while ``mbist_mode`` is 0 or while a run is in progress is ignored. If ``mbist_mode`` falls during a run, the run is abandoned and STATUS bit 4 stays 0. The register block answers an AXI request in its second ``clk`` cycle. The full register map is in the Interface document (Registers).

Power
-----

Power was measured on the sustained workload of the testbench, in which four MAC lanes feed four distinct banks every cycle with three segments an SDU. The block sustains 4,000 segments per 1,000 cycles there. Sign-off reads the activity of 5,020 ns of that run in ``func`` at TT, and its figures are these.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - Eight banks, 26.98 mW each
     - 215.8 mW
     - R25
   * - Spine logic and flops, two register files and the top's clock tree
     - 36.2 mW
     - R25
   * - Total
     - 252.0 mW
     - R25

The activity comes from a run without cell delays, and glitch power is left out. The SRAM and register-file power is only what their views and the specification state, which makes the macro share an estimate. Within a bank, the macros draw 20.7 mW of the 26.98 mW (R25).

Timing at sign-off
------------------

The block is signed off in three modes (``func``, ``mbist``, ``shift``) at SS, TT and FF, with 5% on-chip variation and 35 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Check
     - Setup
     - Hold
     - Run
   * - Top, func and mbist
     - +38.7 ps (SS)
     - +13.0 ps (FF)
     - R25
   * - Top, shift
     - +4,689.5 ps (SS)
     - +13.0 ps (FF)
     - R25
   * - Bank
     - +16.0 ps (SS)
     - +8.3 ps (FF)
     - R25
   * - Flat timing of both levels, func and mbist
     - +37.1 ps (SS)
     - +11.3 ps (FF)
     - R25
   * - Flat timing of both levels, shift
     - +4,719.7 ps (SS)
     - +5.7 ps (SS), +11.1 ps (FF)
     - R25
   * - Bank budgets in all eight placements, least margin
     - +15.9 ps (bank 1 input setup, SS)
     -
     - R25

Sign-off times the banks by their timing views. The flat timing links the final netlists of both levels with their parasitics and times each mode at SS and FF.

Hand-off views
--------------

``make handoff`` writes the views for integration into ``build/handoff/``:

* GDS and LEF
* Liberty for each corner
* netlists and SPEF
* an SDC for each mode
* the bank budgets, as a table with the worst margin of each port in the eight placements, and as an SDC for each mode
* the scan chain map and the MBIST map
* a manifest

Known limits
------------

* The SRAM and register-file views are typical only and carry a 10% derate. Figures on macro paths are therefore estimates. In the flat timing of R25, every one of the 34 macros keeps at least 60 ps: the banks' SRAM paths have +106.7 ps in and +349.4 ps out, and the register files +75.2 ps in and +423.9 ps out.
* Some margins are thin. Sign-off gives +38.7 ps of setup slack in ``func`` and ``mbist`` at SS, on a path from a MAC lane input, the bank gives +16.0 ps, and flat timing gives +5.7 ps of hold in ``shift`` at SS and +11.1 ps at FF (R25).
* The IR figures at the banks depend on the segmented supply pins of the bank's abstract (see Supplies and bumps). The analysis is static, with ideal supplies at the bumps, and no dynamic drop was measured.
* The spine has 31,630 cells against the planned 17,000, inside the limit of 34,000. The four-lane RX_Next_Highest tracking, the 512-bit search and the judging of eight poll verdicts a cycle in the window scanner are the largest parts.
* The outline is larger than the locked outline of the RTL at its freeze (see the README's open items).
* Three mutants of the bank survive. Two are explained in R12: one is equivalent, and the other, in the interval merge, changes only shifts that sorted intervals never take. The third disables the second read of a bit clear that a re-establishment sweep interrupted, which the drain never lets happen (R25).
* Sign-off's DRC deck ran on 454 of the die's 2,268 windows of the top (R25). Its LVS traces the metal and vias of the GDS to the cells' pins without extracting devices, takes the register files as their LEF pins and traces the banks to their pins. The kit has no antenna rules, and one set of RC rules serves the slow and the fast corner.
