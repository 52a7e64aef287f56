Interface
=========

This page gives everything you can observe at the ports and registers of ``rlcrx``, and at the ports of the ``rlcrx_bank`` partition for integration. Field positions are those of ``rtl/common/rlcrx_pkg.sv``. Protocol behaviour follows 3GPP TS 38.322 as described in the specification.

Conventions
-----------

Every port is synchronous to ``clk`` except the AXI4-Lite port, which is synchronous to ``axi_clk``. A valid/ready transfer takes place on a rising edge with both high. An output valid and its data come from flops, and once raised they hold until the transfer takes place. Every output is driven by a flop except ``scan_out``.

No port accepts a transfer while the logic behind it is in reset or in the initialization sweep. Bit 0 is the least significant bit.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 1.176 ns
   * - ``axi_clk``
     - in
     - 1
     - west
     - ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - west
     - Core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - west
     - AXI reset, active low, synchronous to ``axi_clk``
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1 each
     - west
     - Mode pins, static within a test (see Modes)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - west
     - Chains 4b to 4b+3 belong to bank b, chains 32 to 35 to the spine. Unconnected in RTL and connected by scan insertion.
   * - ``mac_valid``, ``mac_ready``
     - in, out
     - 4, 4
     - south
     - One valid/ready pair per MAC lane
   * - ``mac_desc``
     - in
     - 384
     - south
     - Lane i at ``mac_desc[96*i +: 96]``, MAC descriptor format
   * - ``thru_in``, ``thru_out``
     - in, out
     - 272, 272
     - south, north
     - Through bus of another block. ``thru_out`` equals ``thru_in`` of three ``clk`` cycles earlier in functional and MBIST modes, across every reset.
   * - ``pdcp_valid``, ``pdcp_ready``
     - out, in
     - 2, 2
     - north
     - Two delivery ports to PDCP
   * - ``pdcp_desc``
     - out
     - 128
     - north
     - Port p at ``pdcp_desc[64*p +: 64]``, PDCP descriptor format
   * - ``ul_valid``, ``ul_ready``, ``ul_last``
     - out, in, out
     - 1 each
     - north
     - STATUS PDU stream to the uplink MAC. ``ul_last`` marks the header beat.
   * - ``ul_data``
     - out
     - 64
     - north
     - NACK beats, then the header beat
   * - ``ul_budget``
     - in
     - 16
     - north
     - Bytes the next STATUS PDU may take, sampled when a report starts
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - west
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - west
     - AXI4-Lite write data. Byte strobes apply to RW registers. CTRL and REEST act only when the strobe of byte 0 is set.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - west
     - Write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - west
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - west
     - Read data and response

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - External delay, each way
     - Left for the block in a 1,176 ps cycle after 35 ps uncertainty
   * - MAC lanes (``mac_*``)
     - 590 ps
     - 551 ps
   * - PDCP (``pdcp_*``)
     - 530 ps
     - 611 ps
   * - Uplink MAC (``ul_*``)
     - 470 ps
     - 671 ps
   * - Through bus (``thru_*``)
     - 650 ps
     - 491 ps
   * - AXI4-Lite (``s_axi_*``), on the 2,352 ps ``axi_clk``
     - 940 ps
     - 1,377 ps

Formats
-------

MAC descriptor (96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - bearer
   * - 16:5
     - SN
   * - 18:17
     - SI (00 whole SDU, 01 first segment, 10 last segment, 11 middle segment)
   * - 34:19
     - SO, offset of the segment's first byte in the SDU
   * - 50:35
     - length in bytes
   * - 51
     - poll
   * - 82:52
     - L2 byte address of the segment's first byte
   * - 95:83
     - reserved, must be zero

A descriptor is accepted and discarded, and counted in CNT_MALFORMED, when a reserved bit is set, the length is zero, SO + length exceeds 65,536, or SI is 00 or 01 with a nonzero SO. A well-formed descriptor of a bearer whose BEARER_EN bit is 0 is accepted, discarded and counted in CNT_DISABLED. Every other accepted descriptor is counted in CNT_ACCEPTED and reaches a bank, which may still drop it as a duplicate (CNT_DUPLICATE), as outside the window (CNT_WINDOW) or as a slot conflict or interval overflow (CNT_CONFLICT).

A lane stores every descriptor it accepts and drops one that fails its checks a cycle later. When the lane's other entry is full, ``mac_ready`` therefore falls for one cycle after a discarded descriptor.

Descriptors of one lane reach each bank in the order in which the lane accepted them. A descriptor for one bank can overtake an earlier one of the same lane for another bank while that one waits for its bank. Segments of one SN always share a bank, and banks are independent, so the outcome is the same as in lane order.

PDCP descriptor (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - bearer
   * - 16:5
     - SN
   * - 32:17
     - SDU length, the SO plus length of the last segment, or the length of a whole SDU. 0 stands for 65,536 bytes.
   * - 63:33
     - SDU L2 base address, the address of the segment with SO 0, or of the last merged segment with SO 0 if SO 0 arrived more than once

Deliveries are out of order, each completed SDU exactly once, on either port.

STATUS stream
~~~~~~~~~~~~~

A STATUS PDU is zero or more NACK beats followed by one header beat with ``ul_last`` = 1. Fields that are not present are zero.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - NACK
     - 11:0
     - NACK_SN
   * - NACK
     - 12
     - E1, another NACK beat follows
   * - NACK
     - 13
     - E2, SOstart and SOend present
   * - NACK
     - 14
     - E3, NACK range present
   * - NACK
     - 30:15
     - SOstart
   * - NACK
     - 46:31
     - SOend, 0xFFFF for the end of the SDU
   * - NACK
     - 54:47
     - NACK range, 1 to 255
   * - header
     - 4:0
     - bearer
   * - header
     - 16:5
     - ACK_SN
   * - header
     - 17
     - E1, at least one NACK beat came before
   * - header
     - 27:18
     - number of NACK beats

A report costs 3 bytes of ``ul_budget`` for the header and, for each NACK entry, 2 bytes plus 4 with E2 plus 1 with E3.

Registers
---------

The address is a 12-bit byte address and every register is 32 bits wide. The register block answers a request in its second ``clk`` cycle, because the addressed MBIST result is selected in a cycle of its own. Reserved bits read as zero. Writes to RO registers and reads of WO registers return OKAY and have no effect (reads return zero). Any address outside the map, or not a multiple of 4, returns SLVERR. Counters wrap at 2\ :sup:`32` and clear on a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 6 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x524C4358
     -
   * - 0x004
     - STATUS
     - RO
     -
     - 0 init_busy (also 1 while ``mbist_mode`` is 1), 1 reest_busy, 2 mbist_mode, 3 mbist_running. 4 mbist_done and 5 mbist_pass keep the last run's result until the next start or core reset.
   * - 0x008
     - CTRL
     - WO
     -
     - 0 mbist_start (acts only while ``mbist_mode`` = 1), 1 status_request (a STATUS PDU for BEARER_SEL, ignored in MBIST mode)
   * - 0x00C
     - BEARER_EN
     - RW
     - 0
     - One enable bit per bearer
   * - 0x010
     - T_REASSEMBLY
     - RW
     - 0x0010
     - 15:0 t-Reassembly in ticks
   * - 0x014
     - T_STATUS_PROHIBIT
     - RW
     - 0x0008
     - 15:0 t-StatusProhibit in ticks
   * - 0x018
     - TICK_DIV
     - RW
     - 0x00FF
     - 15:0, one tick every TICK_DIV + 1 ``clk`` cycles
   * - 0x01C
     - REEST
     - RW
     -
     - Write 4:0 bearer to start a re-establishment (ignored in MBIST mode). Read 31 busy, 30:0 zero.
   * - 0x020
     - BEARER_SEL
     - RW
     - 0
     - 4:0 bearer shown in WINDOW and used by status_request
   * - 0x024
     - WINDOW
     - RO
     -
     - 11:0 RX_Next, 27:16 RX_Next_Highest of BEARER_SEL
   * - 0x040
     - CNT_ACCEPTED
     - RO
     - 0
     - Good descriptors accepted on the lanes
   * - 0x044
     - CNT_MALFORMED
     - RO
     - 0
     - Malformed descriptors
   * - 0x048
     - CNT_DISABLED
     - RO
     - 0
     - Descriptors of disabled bearers
   * - 0x04C
     - CNT_DUPLICATE
     - RO
     - 0
     - Segments of SNs already received
   * - 0x050
     - CNT_WINDOW
     - RO
     - 0
     - Segments outside [RX_Next, RX_Next+2048) as the bank saw it
   * - 0x054
     - CNT_CONFLICT
     - RO
     - 0
     - Segments whose slot held another SN, or whose merge needed more than INTERVALS intervals
   * - 0x058
     - CNT_DELIVERED
     - RO
     - 0
     - SDUs delivered to PDCP
   * - 0x05C
     - CNT_STATUS
     - RO
     - 0
     - STATUS PDUs sent
   * - 0x100 + 4m
     - MBIST_RESULT[m]
     - RO
     - 0
     - m = 0 to 33. 31 fail, 7:0 first failing address, zero for a passing macro.

Macro m is, for bank b, 4b tag, 4b+1 intervals low, 4b+2 intervals high and 4b+3 bitmap. Macros 32 and 33 are the spine register files ``u_rf0`` and ``u_rf1``. A bank macro's failing address is read from the bank's own controller, which holds it until the next start or core reset.

A counter can lag the event it counts by up to four cycles, because the pulses are registered on their way to the register block. Counters are exact once the block has been idle for eight cycles. Events in the cycles between ``mbist_mode`` rising and the functional reset may go uncounted.

Modes and resets
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - What you see
   * - functional
     - 0
     - 0
     - 0
     - Normal operation
   * - MBIST
     - 0
     - 0
     - 1
     - ``mac_ready``, ``pdcp_valid`` and ``ul_valid`` low. AXI works, and CTRL bit 0 starts March C- on all 34 macros.
   * - scan shift
     - 1
     - 1
     - 0
     - Both clock ports driven with one 100 MHz clock by the tester. Chains invert, because the scan flop has only a QN output.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Core domain
     - AXI port
   * - ``rst_n`` low
     - Every core flop with a reset is reset. ``mac_ready``, ``pdcp_valid`` and ``ul_valid`` go low within four cycles and stay low through the initialization sweep. Undelivered segments, queued deliveries and STATUS beats are discarded. Counters clear and configuration registers return to their reset values.
     - ``s_axi_awready`` and ``s_axi_arready`` are low from the sixth ``clk`` cycle after ``rst_n`` falls until the sweep ends. A request already handed to the core completes when the core reset ends. A write taken before ``rst_n`` falls may be undone by the reset, even when its response comes after the reset. One taken after ``rst_n`` falls lands on the reset values.
   * - ``axi_rst_n`` low
     - Unaffected. Configuration lives in the core domain.
     - Protocol state is cleared. ``s_axi_bvalid`` and ``s_axi_rvalid`` go low and a transaction in flight is abandoned without a response. A write that had already been handed to the core still takes effect.
   * - ``mbist_mode`` rises
     - Functional units are held in reset within four cycles, with the same outputs as ``rst_n`` low. Traffic in flight is discarded.
     - Unaffected
   * - ``mbist_mode`` falls
     - The initialization sweep runs as after ``rst_n``. Configuration and counters are kept.
     - Ready again when the sweep ends
   * - ``thru_in``
     - Never affected by a reset or by ``mbist_mode``. ``thru_out`` follows ``thru_in`` by three cycles throughout.
     -

The initialization sweep takes 256 cycles. ``mac_ready`` rises no earlier than 256 cycles and no later than 270 cycles after ``rst_n`` rises or ``mbist_mode`` falls. STATUS bit 0 reads 1 until then. A descriptor offered in the first cycle in which ``mac_ready`` is high is accepted and handled normally, and so is an AXI request offered in the first ``axi_clk`` cycle after ``axi_rst_n`` rises.

After every core reset, MBIST run or re-establishment, each affected bearer restarts from the state of TS 38.322 section 7.1, with every state variable at zero.

Collisions
----------

The table gives the outcome wherever two requests meet on one address or resource. "Order free" means that either order may occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Segments of one SN on two lanes in one cycle
     - Both SNs map to one bank, and the crossbar grants at most one descriptor a bank a cycle, with rotating lane priority. The other waits in its lane, which stays ready while it has a free entry. The bank merges the two two cycles apart, the second with the forwarded slot, so the result equals sequential arrival. Their order is free. Overlapping bytes are merged once, and the SDU is delivered once, by whichever segment completes it.
   * - Two segments of one SDU back to back in a bank
     - The second takes the first's merged slot and bitmap row from the forward register. No merge is lost and the SDU is delivered once.
   * - A merge and a gap read on one slot
     - A gap read takes the next issue pair ahead of waiting segments and follows the pipeline with the same forwarding. It reports the slot as left by every segment issued before it and by none issued after. An SN that completes between the STATUS builder's bitmap read and its gap read is reported as wholly missing, and the peer's retransmission is then dropped as a duplicate.
   * - A completion write and a scanner read on one bitmap row
     - The scanner read takes the write edge, the completion write goes to the write buffer, and the response holds the completed bit. A completion later than the scanner read edge sets the scan's pending flag, and the scan runs again.
   * - A completion write and a bit clear (poll mark or scanner clear) on one bitmap row
     - Both take effect. The row keeps every completed bit and reads zero in the cleared bits afterwards, whichever edge the completion takes. A completion never sets a bit that a clear clears at the same time, because a clear touches only bits outside the bank's window.
   * - A duplicate read and a buffered write on one row
     - The read sees the buffered write, so a repeat of a completed SN is dropped as a duplicate.
   * - A re-establish command against traffic of that bearer
     - From the cycle after the REEST write is taken, ``mac_ready`` is low on all lanes, for every bearer. Descriptors accepted before then are processed, and their deliveries and STATUS PDUs go out. The sweep runs when the pipeline is drained, and then ``mac_ready`` rises. Descriptors accepted afterwards meet the initial state. REEST bit 31 reads 1 from the write until ``mac_ready`` is released. A REEST write while bit 31 is 1 is ignored with OKAY.
   * - A re-establish command against a STATUS request
     - A status_request already taken is answered before the sweep, unless t-StatusProhibit holds it, in which case the sweep drops it. One written while REEST bit 31 is 1 is answered after the sweep, from the initial state.
   * - AXI read and write of one register
     - One request is served at a time. When read and write addresses are valid in the same cycle, the read is served first and returns the old value. A read issued after the write response returns the new value.
   * - AXI read of a counter as it counts
     - The read returns the value at the edge where the request is taken. An increment in that cycle is seen by the next read.
   * - MBIST start while traffic is in flight
     - Traffic cannot be in flight, because ``mbist_mode`` holds every functional unit in reset and discards what was in flight when it rose. CTRL bit 0 written while ``mbist_mode`` = 0 is ignored. A start while a run is in progress is ignored. A run ends in under 3,000 cycles, after which STATUS bits 4 and 5 and all 34 MBIST_RESULT registers are valid.
   * - ``mbist_mode`` falling during a run
     - The run is abandoned, STATUS bit 4 stays 0 and the initialization sweep restores the macros.
   * - Deliveries from many banks in one cycle
     - Two a cycle reach PDCP, in round-robin order over the banks, and a bank is never taken in two consecutive cycles. The order of deliveries is free.

Bank partition ports
--------------------

``rlcrx_bank #(INTERVALS = 8)`` is placed eight times. Every input except ``dlv_pop`` is registered inside the bank and every output comes from a flop, so the spine drives and captures each signal in a single cycle of spine wire. The port budgets are derived in the specification. ``bank_id`` is tied to the bank number b, and the bank owns the SNs whose bits 2:0 equal b.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset after the two spine flops
   * - ``mbist_mode``
     - in
     - 1
     - ``mbist_mode`` after two spine flops
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Mode pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The bank's four chains
   * - ``bank_id``
     - in
     - 3
     - Bank number, tied at the top
   * - ``seg_valid``, ``seg_desc``
     - in
     - 1, 83
     - A segment, in the MAC descriptor format without its reserved bits (poll at 51, address at 82:52)
   * - ``seg_credit``
     - out
     - 1
     - One pulse for each entry popped from the eight-entry input FIFO
   * - ``sweep_busy``
     - out
     - 1
     - Initialization or re-establishment sweep running
   * - ``rxn_valid``, ``rxn_bearer``, ``rxn_sn``
     - in
     - 1, 5, 12
     - RX_Next broadcast
   * - ``bmp_req_valid``, ``bmp_req_clear``, ``bmp_req_row``
     - in
     - 1, 1, 8
     - Scanner read (clear 0) or bit clear (clear 1) of row {bearer, SN[11:9]}. At most one outstanding.
   * - ``bmp_req_low``, ``bmp_req_high``
     - in
     - 9, 10
     - Range of SN offsets in the block (low to high − 1, high up to 512) whose bits a bit clear writes zero. Bit j of the bank's row holds offset 8j + bank number.
   * - ``bmp_rsp_valid``, ``bmp_rsp_data``
     - out
     - 1, 64
     - One pulse per request. Read data includes the write buffer, and for a bit clear it is the row before the clear.
   * - ``gap_req_valid``, ``gap_req_bearer``, ``gap_req_sn``
     - in
     - 1, 5, 12
     - Gap read for STATUS. At most one outstanding. Bearer and SN are shared by all banks.
   * - ``gap_rsp_valid``, ``gap_rsp_last``, ``gap_rsp_count``, ``gap_rsp_data``
     - out
     - 1, 1, 3, 128
     - One to three beats of up to four {SOend, SOstart} pairs in ascending order, the count of valid pairs, and the last beat marked. Count and data are zero between beats.
   * - ``hole_valid``, ``hole_bearer``, ``hole_sn``, ``hole_flag``
     - out
     - 1, 5, 12, 1
     - Hole report for one SN
   * - ``dlv_valid``, ``dlv_desc``
     - out
     - 1, 64
     - Head of the eight-entry delivery FIFO, in the PDCP descriptor format
   * - ``dlv_pop``
     - in
     - 1
     - The spine took the head. It is not registered in the bank but selects the head load, so the head changes in the cycle after ``dlv_pop``.
   * - ``drop_dup``, ``drop_window``, ``drop_conflict``
     - out
     - 1 each
     - One pulse for each dropped segment
   * - ``verdict_valid``, ``verdict_bearer``, ``verdict_sn``, ``verdict_placed``, ``verdict_poll``
     - out
     - 1, 5, 12, 1, 1
     - Verdict on every segment, in the cycle after M2. Placed is 0 for a dropped segment and for one whose bytes the slot already held, unless it brings the last-segment mark. Poll is the segment's own poll bit.
   * - ``reest_valid``, ``reest_bearer``
     - in
     - 1, 5
     - Sweep one bearer, sent only when the spine is drained
   * - ``mbist_start``
     - in
     - 1
     - Start pulse from the sequencer
   * - ``mbist_done``, ``mbist_fail``, ``mbist_fail_addr``
     - out
     - 1, 4, 32
     - Done until the next start, fail flag per macro, first failing address per macro (8 bits each, tag, intervals low, intervals high, bitmap)

The spine never takes a delivery from bank b while its ``dlv_pop`` to bank b is high, because the head still shows the popped entry in that cycle. The spine clears the bits of the SNs that enter the window before it broadcasts the RX_Next that lets them in.
