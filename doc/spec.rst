Quilcene-RLCRX specification
============================

Quilcene-RLCRX is the RLC acknowledged-mode receive reassembly engine of a 5G NR handset modem, built in ASAP7 for 850 MHz at SS, 0.63 V and 100 C. It takes segment descriptors from four MAC lanes, keeps the byte ranges received for every SDU under reassembly, posts each completed SDU to PDCP, moves the receive window and builds STATUS PDUs for the uplink MAC. Payload never passes through the block. The data path writes it to L2 memory, and the descriptors carry its L2 address.

The block has two levels. The partition ``rlcrx_bank`` is hardened once and placed eight times, and the top ``rlcrx`` holds the spine logic, the eight banks and a pass-through bus of another block. Ports, registers and the outcome of colliding requests are specified in the interface document.

The RTL is frozen at commit e885a25. A later change to it needs a reason from a report, a review or a failing test, given in its commit message.

Protocol
--------

The block implements the receive side of an AM RLC entity as in 3GPP TS 38.322, section 5.2.3.2, with 12-bit SNs and an AM window of 2,048, for 32 bearers. State variables are compared modulo 4,096 relative to RX_Next, as section 7.1 requires. An SN s lies in the window when (s − RX_Next) mod 4,096 < 2,048, and below RX_Next when that distance is 2,048 or more.

You should expect the following behaviour for each bearer, which the rest of this document maps onto hardware.

* A segment with an SN outside [RX_Next, RX_Next+2048), or of an SN already received, is discarded (section 5.2.3.2.2). Such a segment changes no state. In particular it leaves RX_Next_Highest alone.
* A segment inside the window is placed. RX_Next_Highest becomes x + 1 when x ≥ RX_Next_Highest. When all bytes of SN x have arrived, the SDU is delivered. When x = RX_Next, RX_Next moves to the first SN above it that is not completely received, and when x = RX_Highest_Status, RX_Highest_Status moves likewise (section 5.2.3.2.3).
* t-Reassembly starts and stops by the rules of section 5.2.3.2.3 and acts on expiry as in section 5.2.3.2.4.
* STATUS PDUs are triggered by polling, by t-Reassembly expiry and by a status request through the register block, are held back by t-StatusProhibit, and are built as in section 5.3.4 in the format of section 6.2.2.5.

Deliveries to PDCP are out of order, which section 5.2.3.2.3 allows. The block never reorders them into SN order.

Formats
~~~~~~~

The MAC descriptor carries bearer, SN, SI, SO, length, the poll bit and the L2 address of the segment's first byte. The PDCP descriptor carries bearer, SN, SDU length and the SDU's L2 base address. A STATUS PDU leaves the block as one 64-bit beat per NACK_SN, with its E1, E2 and E3 flags, SOstart, SOend and NACK range, and then a header beat with bearer, ACK_SN and the number of NACK beats, marked with ``ul_last``. The header comes last because ACK_SN depends on where the report had to stop, and the uplink MAC places it first when it builds the PDU. Bit positions of all three formats are in the interface document.

Inside a bank, a segment is the MAC descriptor without its reserved bits (83 bits). The poll bit travels with the segment, so that the bank's verdict on a segment also tells the window scanner whether the segment carried a poll.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``lane_in`` (4)
     - Lane input register of two entries, which takes every pushed descriptor, drops one that fails its checks a cycle later and offers both entries to the crossbar, and a report of each good SN to ``win_scan`` from registers of its own
   * - ``seg_xbar``
     - A credit counter for each bank's input FIFO, at most one grant a bank and one a lane each cycle with rotating lane priority, the four lane registers, and a per-bank selection fed straight from them
   * - ``win_scan``
     - Window state of 32 bearers, the 512-SN bitmap read engine, RX_Next broadcast, poll marks, t-Reassembly, t-StatusProhibit, the drain and sweep of a re-establishment
   * - ``status_build``
     - STATUS walks, gap reads, NACK ranges, ``ul_budget`` and the ``ul_*`` stream
   * - ``dlv_arb``
     - Round-robin collection from eight banks onto two PDCP ports, and a completion report (bearer, SN) of each delivery to ``win_scan``
   * - ``thru_pipe``
     - Three register stages of the 272-bit through bus, at the south end, the middle and the north end
   * - ``axi_slave``, ``csr``
     - AXI4-Lite protocol in ``axi_clk``, registers, counters, the tick generator and the re-establishment sequencer in ``clk``
   * - ``mbist_seq``
     - Start of the nine MBIST controllers, March C- on the two register files, pass or fail of all 34 macros
   * - ``bank_in``
     - Bank input register and eight-entry FIFO with credit return
   * - ``slot_pipe``, ``interval_merge``
     - Issue, tag check, window and duplicate checks, the two merge stages with forwarding, completion
   * - ``bmp_port``
     - The bitmap macro port: duplicate reads, completion writes, the write buffer, scanner reads, bit clears and poll marks
   * - ``gap_read``
     - Gap ranges of one slot for STATUS
   * - ``dlv_fifo``
     - Eight-entry delivery FIFO
   * - ``win_mirror``
     - RX_Next of 32 bearers as last broadcast, and the per-slot hole flags with their reports
   * - ``bank_mbist``
     - March C- controller for the bank's four macros

Memories stand behind wrappers that hold the MBIST collar (``sram_sp_256x64``, ``sram_sp_256x128``, ``rf_1r1w_32x46``), and clock gates behind ``clk_gate``. Each bank has a ``fakeram_256x64`` tag, two ``fakeram_256x128`` interval macros and a ``fakeram_256x64`` bitmap. The spine has two ``fakeregfile_32x46``. That makes 34 macros.

Crossbar
~~~~~~~~

Each lane offers its older entry to the bank that SN bits 2:0 select, and its younger entry too when that one goes to another bank. In every cycle the crossbar grants a bank at most one descriptor and takes at most one from a lane. A bank with credit serves older entries first, starting at its priority lane, and its priority then moves past the lane it served. A bank with credit that no older entry asks for is offered to the first lane in its priority order whose younger entry goes there. That lane takes it when its own older entry is not granted, because the older entry's bank has no credit or went to another lane. A lane lower in the order does not get the bank in that cycle, even when the offer is not taken, so the offer never waits for another lane's grant.

A younger entry can therefore pass only an entry of another bank. The segments of one SN all go to one bank, so they reach it in lane order and the bank's input FIFO keeps that order. Banks are independent, so the result is the same as with every descriptor in lane order. Without the pass, lanes that drift onto one bank block each other at their older entries while other banks stand idle.

Bank tables
-----------

SN bits 2:0 select the bank. Within a bank the slot of an SN is {bearer, SN[5:3]}, so a bearer has 64 SNs under reassembly at once over all banks, and SNs that differ by a multiple of 64 share a slot.

.. list-table:: Tag word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 6:1
     - SN[11:6] of the SDU that holds the slot
   * - 37:7
     - SDU base address
   * - 53:38
     - SDU length, once the last segment is seen
   * - 54
     - last segment seen
   * - 55
     - first segment seen (SO 0 received)
   * - 59:56
     - interval count
   * - 63:60
     - zero

The two interval macros hold up to ``INTERVALS`` byte intervals per slot, four in each 128-bit word as {end[15:0], start[15:0]} at bits 32k, low intervals in the first macro. Intervals are sorted by start, disjoint and non-adjacent (end + 1 < next start). ``INTERVALS`` is 8 and can be set from 4 to 8 (see Cells and area). The interval macros need no clearing, because a zero interval count makes their contents void.

The bitmap row of SN s is {bearer, s[11:9]} and its bit is s[8:3]. One row in each of the eight banks covers a block of 512 consecutive SNs, and a bearer has eight blocks.

Bank pipeline
-------------

All four macros are single-port, so a segment takes one read edge and one write edge. Reads fall on even edges and writes on odd edges, and a bank accepts one segment every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - ``bank_in`` pops a segment and presents slot and row addresses. The read edge is at the end of the cycle.
   * - 1
     - Macro outputs are registered. The bitmap row is merged with the write buffer as it stood at the read edge.
   * - 2
     - M1: tag compare, window check against ``win_mirror``, duplicate bit, comparison of the new byte range with every interval. When the segment ahead has the same slot or row, M1 takes it from the forward register instead of the macro data.
   * - 3
     - M2: insertion and coalescing, completion, write data driven to the macros with the write edge at the end of the cycle, forward register loaded, hole flag written, delivery pushed.

A segment reads its slot before the segment ahead writes it, so M1 always takes the forward register when slot or row match. The merge loop is then two cycles, from the forward register through M1 and M2 back to it. The forward register is valid for exactly one cycle after M2, and it carries the merged slot and row whether the write went to the macro or to the write buffer.

Checks in M1 are made in this order, and the first that applies decides:

#. An SN outside [mirror, mirror+2048) is dropped (``drop_window``).
#. An SN whose bitmap bit is set is dropped (``drop_dup``).
#. A whole SDU (SI 00) completes at once. It frees the slot if the slot holds the same SN and leaves any other slot content alone.
#. A segment whose slot is valid with another SN[11:6] is dropped (``drop_conflict``). The peer retransmits it after a NACK.
#. A segment whose merge would need more than ``INTERVALS`` intervals is dropped (``drop_conflict``).
#. A segment whose bytes one interval already holds, and that brings no new last-segment mark, is discarded without a write or a count (TS 38.322 section 5.2.3.2.2).
#. Otherwise the segment is merged, claiming the slot if it is free. The SDU is complete when one interval covers bytes 0 to length − 1 and the last segment has been seen.

On completion the slot is freed, the hole flag cleared, the bitmap bit set and a delivery pushed. The bank holds issue when its delivery FIFO could not take the deliveries of the segments already in the pipeline.

In the cycle after M2 the bank reports its verdict on every segment to ``win_scan``, with bearer, SN, the segment's poll bit and whether the segment was placed in the reception buffer. When a segment with its poll bit set is placed, or dropped for a slot conflict or an interval overflow, the bank also queues a poll mark for its SN (see Poll marks).

Deliveries
~~~~~~~~~~

The delivery FIFO drains to the spine by ``dlv_pop``. This is the one bank input that is not registered first, because it selects the load of the FIFO's head register, so the head changes in the cycle after the pop. ``dlv_arb`` therefore skips a bank in the cycle in which it pops it, while the old head still shows.

Each cycle ``dlv_arb`` finds the first two banks with a delivery in round-robin order from its pointer. A port is free when it is not valid or its ``pdcp_ready`` is high. Port 0 takes the first bank when it is free. Port 1 takes the second when port 0 is free as well, and the first otherwise. The pointer then moves past the last bank taken. ``dlv_arb`` reports each delivery (bearer, SN) to ``win_scan`` in the first cycle in which it is valid on its PDCP port, which can be before PDCP accepts it.

Bitmap port and write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every edge of the bitmap macro serves one access. An even edge serves the duplicate read of the segment being issued. An odd edge serves, in this order of priority:

#. the second edge of a bit clear,
#. the first edge of a bit clear, a poll mark before a scanner clear, provided the two-row write buffer is empty,
#. a waiting scanner read, provided no poll mark waits and the write buffer is not full,
#. otherwise the completion write of the segment in M2, written straight to the macro,
#. otherwise the oldest entry of the write buffer.

When another access takes an odd edge that a completion write wanted, the completion row enters the write buffer. A buffered row replaces an older entry of the same row, and a completion written straight to the macro deletes any buffered entry of its row, because the newer row is a superset of the older one. A scanner read returns the macro row merged with every buffered entry of the row, including the row displaced at that same edge.

A bit clear writes zero to some bits of one row and keeps the others. It reads the row at one odd edge, as a scanner read does, and writes it at the next odd edge with those bits zero. A poll mark clears one bit, and a scanner clear clears the range of SN offsets that the scanner sends with the row. The two edges never lose a completion to the row, and no cleared bit comes back from a copy of the row read before the write:

* At the first edge a completion enters the buffer, which the clear found empty.
* At the second edge a completion of the same row is written in the clear's place with the cleared bits zero, because it is the newest copy of the row, and a completion of another row enters the buffer.
* At the second edge every copy of the row in flight loses the cleared bits. The buffered entries of the row are deleted, a read of the row at the even edge before is masked as it is registered, and the M2 register and the forward register are masked when they hold the row.

The row read at the first edge is kept in a register of its own, because a re-establishment sweep can come between the two edges. A sweep of the clear's own bearer cancels it. A scanner clear answers with the row as read, so the scanner sees the marks it clears.

Scanner requests and poll marks wait on the buffer as stated. While one waits the bank also skips one issue pair, so that three cycles later an odd edge comes free and the buffer drains. Under the sustained workload of three segments an SDU only one odd edge in three carries a completion write, so the buffer drains without a skip and scanner requests never cost an issue pair. With whole SDUs at the bank's limit every odd edge carries a completion, and each scanner request then costs one issue pair. The bank also holds issue while a poll mark waits, so its queue of two marks never overflows and each poll costs about one issue pair.

Gap reads
~~~~~~~~~

A gap read for STATUS takes the next issue pair ahead of waiting segments and follows the pipeline as a segment would, with the same forwarding, so it reflects every segment issued before it. If the tag holds the SN, the gaps are the missing byte ranges between 0 and the last byte (length − 1 when the last segment has been seen, otherwise an open end {last interval end + 1, 0xFFFF}). If the slot does not hold the SN, the response is one gap {0, 0xFFFF}. The response has one to three beats of up to four pairs in ascending order. A STATUS walk costs the owning bank one issue pair for each missing SN that it examines. The one other gap read is the restart question after a t-Reassembly expiry (see t-Reassembly).

Hole flags
~~~~~~~~~~

Each bank keeps a hole flag for each of its 256 slots, written by M2. For a merged segment of a partial SDU the flag is set when the SDU has a missing byte below its highest received byte (more than one interval, or a first interval that does not start at 0), and cleared otherwise. The flag is cleared when the slot is freed or swept.

A bank reports (bearer, SN, flag) in two cases. After M2 places a segment of a partial SDU whose SN equals the bank's mirrored RX_Next, it reports the new flag. When it receives an RX_Next broadcast for an SN that it owns, it reports that slot's flag one or two cycles later. A merge report takes the report register first, and a broadcast report is then sent the next cycle and samples the flag then, so the last report always carries the latest flag.

Broadcasts are at least 12 cycles apart. For 12 cycles after a broadcast ``win_scan`` takes reports of its bearer only for the new RX_Next, and until that report arrives the bearer's hole flag counts as unknown. At other times every report is of the current RX_Next, because a bank reports only the SN equal to its mirror. Hole reports serve t-Reassembly's start and stop rules in place of gap reads, and the restart question after an expiry is the only gap read not made for a STATUS walk.

If the slot holds another SN that shares it, the report carries that SN's flag. The flag is only used while RX_Next_Highest = RX_Next + 1, and then no SN above RX_Next has been received, so a shared slot cannot hold one.

Window scanner
--------------

``win_scan`` holds RX_Next and RX_Next_Highest of all bearers in flops, and the rest of each bearer's state in the two register files, one word a bearer in each. It receives the lane reports, the completion reports of ``dlv_arb`` and the hole reports and verdicts of the banks.

Bearer state is read and written by operations, issued one every three cycles. An operation registers its address, reads both register files, registers the read data, and computes and writes back the new words. The next read edge follows the write edge, so no write needs forwarding. A slot goes to the scan engine first, then to a t-Reassembly restart, a sent STATUS report and a STATUS trigger, in that order. A slot that none of them needs visits a bearer. A broadcast or a hole report marks its bearer for the next free slot once its hole flag is known, and these visits alternate with a round-robin sweep over all 32 bearers.

.. list-table:: ``u_rf0`` word (46 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - RX_Highest_Status
   * - 12
     - STATUS report wanted
   * - 13
     - t-StatusProhibit running
   * - 14
     - t-Reassembly running
   * - 45:15
     - zero

.. list-table:: ``u_rf1`` word (46 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - RX_Next_Status_Trigger
   * - 28:12
     - t-Reassembly expiry tick
   * - 45:29
     - t-StatusProhibit expiry tick

Lane reports
~~~~~~~~~~~~

``lane_in`` reports each good SN in the cycle after its push. A report of SN x for a bearer whose window holds x raises RX_Next_Highest to x + 1 when x ≥ RX_Next_Highest. When several lanes report one bearer in a cycle, the highest SN in the window counts. A report of an SN outside the window is ignored. When the bank's verdict says that the segment was placed in the reception buffer, or dropped for a slot conflict or an interval overflow, the bearer is marked for the start rule at its next visit. A dropped segment counts as placed because the standard would place it, its lane report has raised RX_Next_Highest when x ≥ RX_Next_Highest, and the peer sends it again only after a NACK. A duplicate, a segment that adds no byte and a segment outside the window leave the start rule alone.

Scans
~~~~~

The scanner judges every completion against its own state, never against a bank's mirror. A completion equal to RX_Next queues a scan from RX_Next. Any completion of the bearer while RX_Highest_Status lies above RX_Next queues a scan from RX_Highest_Status. The comparison uses the copy of RX_Highest_Status in flops (see STATUS builder). A scan that finds nothing new leaves the state as it was. Completions queue their scans also while a scan of the bearer runs, and a completion of the bearer that arrives after a scan's start operation marks that scan pending, so it runs again when it ends.

One engine serves the scans of all bearers. A re-establishment goes first, then a block query of the STATUS builder, then a t-Reassembly expiry, and then the queued scans in round-robin order over the bearers. RX_Next can therefore lag a completion. When the RX_Next SDUs of 32 bearers complete in one burst, RX_Next moves up to about 1,300 cycles late.

A scan reads the block that holds its start from all eight banks (512 bits) and finds the first SN at or above the start whose bit reads as missing. An SN below the current RX_Next reads as received, whatever its bit holds, and any other SN reads as its bit. The search ends at RX_Next + 2,048, which reads as missing. Bits at or above RX_Next_Highest are clear, because a bit is set only after the lane report of its SN has raised RX_Next_Highest, and the bit of an SN that enters the window at its end was cleared before RX_Next moved (see Poll marks). A scan therefore stops at RX_Next_Highest at the latest without comparing with it.

An RX_Next scan reads block after block until it finds a missing SN. It then reads and clears the poll marks of the SNs it passed, one block a request in all eight banks, and only then broadcasts the new RX_Next once. An RX_Highest_Status scan goes on block by block in the same way and then reads, without clearing, the marks of the SNs it passed. RX_Highest_Status is raised to RX_Next whenever it would lie below it, so it never stays below RX_Next.

Poll marks
~~~~~~~~~~

A deferred poll is kept in the bitmap. A bearer's bits cover all 4,096 SNs, and only the 2,048 of the window are received bits. While SN x lies in the window, the bit of SN x + 2,048 (modulo 4,096) lies outside it and holds the poll mark of x: one for no poll, zero for a deferred poll. Every SN of every bearer's window can therefore hold a deferred poll at the same time. The sweeps write ones to the mark rows, the rows with SN[11] = 1 while RX_Next is 0.

The bank marks a poll of SN x, by a bit clear in row {bearer, SN[11:9] + 4}, when its verdict keeps the segment: placed, or dropped for a slot conflict or an interval overflow. It marks the poll whether ``win_scan`` defers it or triggers at once, because no scan reads the mark of an SN below RX_Highest_Status. A scan that moves RX_Highest_Status from a to b reads the marks of a to b − 1 and triggers a report when one of them is zero, and an RX_Next scan that passes RX_Highest_Status does the same from RX_Highest_Status. Outside an expiry, RX_Highest_Status passes x only when a scan finds x received, and the mark of x is queued no later than the completion write that makes x received, since a poll on an SN already received is discarded. Marks go before scanner requests in the bank, so the scan reads every mark of the SNs it passes. An expiry scan reads no marks, because the expiry triggers a report anyway.

When RX_Next moves from c to d, the SNs c + 2,048 to d + 2,047 enter the window, and their bits, the marks of c to d − 1, must read as not received. The RX_Next scan therefore clears those bits before it broadcasts d, and the bank's window check takes the new RX_Next only after the clears are written. The bits of c to d − 1 themselves are all one, since RX_Next passes only received SNs, and they serve at once as the marks, with no poll, of the SNs that entered the window. A re-establishment sweeps the bearer's rows in the same way as the reset.

t-Reassembly
~~~~~~~~~~~~

Timers count ticks of the tick generator, one every TICK_DIV + 1 cycles. A timer started for T ticks expires at the T-th tick after its start, between T − 1 and T tick periods later, and is acted on at the bearer's next visit.

The stop rule of section 5.2.3.2.3 is applied at every visit. The start rule is applied at a visit when the bearer had a placed segment, a segment dropped for a slot conflict or an interval overflow, a hole report or an RX_Next move since the rule was last applied and no expiry of the bearer is in hand. An event that meets an expiry in hand waits for the first visit after it. Where the rules ask whether SDU RX_Next has a missing byte below its last received byte, ``win_scan`` uses the last hole report for RX_Next, so RX_Next_Status_Trigger = RX_Next + 1 stops the timer only once that report has arrived without a hole. The stop rule runs at every visit because in loss-free in-order traffic RX_Next can move faster than the sweep, and a timer judged only after a change would expire after its stop condition had come true.

An expiry is taken at a visit when no other expiry is in hand and no hole report of a new RX_Next is due, and otherwise at a later visit. The scan engine then handles it in three steps:

#. Any waiting RX_Next scan of the bearer runs first, once, so the expiry is judged against a settled RX_Next.
#. The stop rule is checked against that RX_Next. If it is met, the expiry is dropped and the start rule runs in its place.
#. Otherwise an RX_Highest_Status scan runs from RX_Next_Status_Trigger (section 5.2.3.2.4), its result becomes RX_Highest_Status, and a STATUS report is triggered.

The timer then restarts when RX_Next_Highest > RX_Highest_Status + 1, or when RX_Next_Highest = RX_Highest_Status + 1 and SDU RX_Highest_Status has a missing byte below its last received byte. RX_Next_Highest is taken as it is when the answer below arrives. When RX_Highest_Status equals RX_Next, the last hole report answers. Otherwise ``win_scan`` asks the owning bank by one gap read, which ``status_build`` makes before it starts another report, and the STATUS report waits for the answer.

STATUS builder
--------------

A STATUS report is triggered by a poll, by t-Reassembly expiry, or by CTRL bit 1 for the bearer in BEARER_SEL. A poll of SN x triggers at once when the bank discards its segment as a duplicate, as adding no byte or as outside the window (section 5.2.3.2.2), or when x < RX_Highest_Status, and is otherwise deferred until RX_Highest_Status passes x (section 5.3.4). A segment dropped for a slot conflict or an interval overflow is judged by its SN. ``win_scan`` takes each poll from the bank's verdict on its own segment and judges up to eight verdicts a cycle against a copy of RX_Highest_Status in flops. The copy is written with the bearer's word at the end of a scan and at a re-establishment, and raised to the new RX_Next by the broadcast that moves RX_Next past it, so it never lies below RX_Next. A kept SN lies in the window, because a segment of an SN below RX_Next is a duplicate, so SN x lies below RX_Highest_Status exactly when the copy lies 1 to 2,048 above x. A deferred poll is kept as its mark in the bitmap (see Poll marks), so any number of polls can be deferred, and each triggers one report when a scan passes it.

t-StatusProhibit is kept in ``win_scan``'s register files with t-Reassembly and starts when the header beat is accepted. While it runs, triggers are merged into one report, which goes out at the bearer's first visit after the expiry at which the builder is free. A trigger that comes before the header of the report in progress is accepted goes out either right after that report or once the t-StatusProhibit that the report starts has expired. Which of the two is free.

``status_build`` samples ``ul_budget``, RX_Next and RX_Highest_Status when a report starts, and walks the bitmap from RX_Next up to RX_Highest_Status with the scanner's read engine. Every SN below the bearer's current RX_Next reads as received, because its bit may have become a poll mark while ``ul_ready`` held the walk. For each missing SN the builder asks the owning bank for its gaps. A bank drives zero on its gap count and data between beats, so the spine merges the eight 128-bit gap buses with OR gates that the placement can set row by row, and one bus, not eight, runs along most of the spine.

A block query returns the first missing SN at or above the walk position, and the scanner then searches the same rows again for the first received SN above it, which ends the run of missing SNs unless the block ends first. The builder makes a gap read for each SN of that run without another block query, until it stages a NACK beat. ``ul_ready`` can hold the walk at that point, so the bitmap is read afresh afterwards. A long run of wholly missing SNs thus costs one block read for each block and each NACK entry it spans, and one gap read per SN, which takes one issue pair in the owning bank. A walk takes about 30 cycles for each missing SN, and t-Reassembly expiries are taken one at a time, 85 to 100 cycles apart.

A response of the single gap {0, 0xFFFF} marks the SN as wholly missing, and runs of wholly missing SNs become one NACK entry with a NACK range of up to 255. A single wholly missing SN gets no NACK range. Any other response gives one NACK entry for each gap, with SOstart and SOend. A report holds at most 1,023 NACK entries, and the builder stops there as it does at the budget.

The builder stops before the first NACK entry that would not fit in the budget and sets ACK_SN to the first SN not reported. When the budget cuts the entries of one SN, ACK_SN is that SN. Otherwise ACK_SN is RX_Highest_Status. Every SN below ACK_SN that is not in a NACK entry has been delivered. A budget smaller than the header's 3 bytes still gets the header beat alone, with ACK_SN at the first missing SN.

Initialization, reset and re-establishment
------------------------------------------

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

Reset flops do not touch macro contents. After every core reset, and when ``mbist_mode`` falls, each bank writes one tag word and one bitmap row a cycle for 256 cycles, zero to the tag words and to the bitmap rows with SN[11] = 0, and ones to the mark rows, and clears its hole flags and mirrors. ``win_scan`` writes the initial state of every bearer into both register files in 32 cycles and clears its RX_Next and RX_Next_Highest flops. Every port holds its ready low until the sweep ends.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Nothing in the block is asynchronous, and it has no synchronizers. Flops that need a reset use a synchronous one, because no ASAP7 scan flop has an asynchronous reset. The core reset passes two register stages in the spine and one in each bank, and the functional reset adds one more in each. A pulse of ``rst_n`` or ``mbist_mode`` shorter than four cycles is stretched to four in the spine, because the units take the reset up to two cycles apart and a shorter pulse could end in one unit before it reaches another.

* ``rst_n`` alone resets the core domain. Segments in flight, deliveries, STATUS beats and configuration are lost, counters clear, and the sweep follows. The AXI port accepts no address until the sweep ends. A request that ``axi_slave`` had already handed to ``csr`` is served when the core reset ends.
* ``axi_rst_n`` alone clears the AXI protocol state and nothing else. Configuration lives in the core domain and is kept.
* ``mbist_mode`` holds every unit except ``axi_slave``, ``csr``, ``mbist_seq``, the bank MBIST controllers and ``thru_pipe`` in reset. Configuration and counters are kept, and the sweep runs when the mode ends.
* The ``thru_pipe`` flops have no reset and no clock gate. Neither ``rst_n`` nor ``mbist_mode`` acts on them, and they flush from ``thru_in`` within three cycles.

Re-establishment
~~~~~~~~~~~~~~~~

A write of a bearer number to REEST starts a re-establishment, and REEST bit 31 reads 1 until it ends. ``csr`` first holds all four lanes (``mac_ready`` low for every bearer, because re-establishment is rare and a global drain is simple). It then waits until the pipeline is drained, meaning that every crossbar credit is home, no lane holds a descriptor, no bank has a delivery, no PDCP port is valid, and the scanner and STATUS builder are idle, all for eight consecutive cycles, which covers the bank pipeline. The sweep then reaches a bank at least 13 cycles after its last issue and its last completion. A bounded proof of the bitmap port, made outside the project's checks, found no poll mark waiting, no bit clear between its edges and no buffered row at the sweep with the last issue 13 and the last completion 12 cycles back, and found one with the completion 11 cycles back, so the drain leaves a cycle to spare. The bitmap port still drops the waiting marks and buffered rows of the swept bearer and reads an interrupted clear's row again, as guards that the drain leaves unreached. The scanner counts as busy while a restart waits for its gap read, a sent report waits for its write-back, or a report is wanted and t-StatusProhibit does not hold it. While the lanes are held, ``win_scan`` acts on no t-Reassembly or t-StatusProhibit expiry of any bearer, so no new work can start during the drain. A status_request written while REEST bit 31 reads 1 is kept in ``csr`` and sent once the lanes are released. Only then does it send ``reest_valid`` with the bearer to the banks and ``win_scan``.

Each bank then sweeps the bearer's eight tag words and eight bitmap rows as after a reset, clears its eight hole flags, drops its waiting poll marks of the bearer, and sets its mirror of the bearer to 0. ``win_scan`` sets the bearer's RX_Next and RX_Next_Highest flops to 0, writes the initial register-file entry, drops any pending request of the bearer and broadcasts RX_Next = 0. When ``sweep_busy`` of all banks and ``win_scan``'s ``reest_busy`` are low, the lanes are released.

MBIST and scan
--------------

Each bank has its own March C- controller and collars, and ``mbist_seq`` runs the ninth controller on the two register files. A write of CTRL bit 0 while ``mbist_mode`` = 1 starts all nine together. March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) takes 10 operations a word, so a 256-word macro takes 2,560 cycles with the data backgrounds all zeros and all ones. The 256x64 and 256x128 macros of a bank run at the same time. The register files take 320 cycles in parallel. The sequencer adds its start and collection, and the testbench times a run from the CTRL write to a read of STATUS bit 4 (see Measured figures). If a controller has not reported 2,990 cycles after the start, the sequencer ends the run and marks that controller's macros as failed. MBIST destroys macro contents, and the sweep that ends ``mbist`` mode restores them.

Results are pass or fail and the first failing address of each of the 34 macros. ``mbist_seq`` keeps every pass or fail and the register files' failing addresses. The banks' first failing addresses are read from the bank controllers, which hold them until the next start. ``csr`` selects the addressed result in a cycle of its own, because it comes from a bank across the spine, and therefore answers every AXI request in its second core cycle.

Scan is full, with clock gates that take ``test_mode`` on their test enable. Each bank has four chains and the spine four, 36 in all, and no chain exceeds 1,500 flops. Because ASAP7's scan flop has only a QN output, a chain inverts at every flop, and the shift test expects it. In shift mode the tester drives both clock ports with one 100 MHz waveform, so one chain can hold flops of both domains behind a lockup latch.

Floorplan and clocking
----------------------

The die is a tall strip, sized under Cells and area. The banks sit in four rows with one mirrored pair per row, west and east of a north-south spine 97.2 µm wide, with a narrow channel between rows. Bank b sits in row b/2 (row 0 south), west for even b and east for odd b. West banks are placed R0 and east banks MY, so the two banks of a row present each pin at the same height.

Inside a bank the four macros stand in one column against the outer edge with their pins toward the spine. From north to south they are tag, intervals high, intervals low and bitmap. The merge logic lies beside the interval macros, and every bank port is on the spine edge.

The spine runs south to north in the order of the data, and its registers are fenced to three areas of the spine's width for global placement. The fences are then taken away, so that the buffers of later repairs stand where their nets run. Cells are kept out of the channels beside the banks, which carry the west ports' wires.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Fence
     - Height
     - Contents
   * - south
     - 70 µm
     - ``lane_in``, the crossbar's credits and priorities, the first through-bus stage
   * - middle
     - 150 µm, centred on the channel between rows 1 and 2
     - ``win_scan`` with its two register files, ``mbist_seq``, ``csr``, ``axi_slave``, the crossbar's lane registers, the top's reset and mode registers, the second through-bus stage
   * - north
     - 70 µm
     - ``dlv_arb``, ``status_build``, the third through-bus stage

The middle fence lies opposite the west-edge AXI and test pins, which reach the spine through the channel between rows 1 and 2. Global placement fills it to a density of at most 45%, because at 55% the cells of ``csr``, the crossbar and the through bus beside the port clusters of the west banks in rows 1 and 2 left too few vertical tracks for global routing. For the same reason its first 8 µm beside the west strip are held to 30% of cells in global placement and kept free of later buffers. The crossbar's lane registers feed all eight banks, so in the middle their longest path to a bank is about 500 µm instead of 1,000 µm from the south end. The lanes' side of those registers has slack, and the credits and priorities stay beside the lanes. ``dlv_arb`` stays at the north end with the PDCP ports, because its grant waits for ``pdcp_ready``, which arrives late at that edge.

Every bank input except ``dlv_pop`` is registered inside the bank, and every output comes from a flop. The spine drives bank inputs from its own unit registers and captures bank outputs in the consuming unit, so a bank port path is flop to flop in one cycle, with up to 1,000 µm of repeated spine wire and one level of selection. The spine adds no register of its own at the bank edge. The bank's port budgets must hold in all eight placements, and the flat timing check (``make flat-timing``) measures each bank port of the routed top against them.

Banks route on M1 to M5 and hold their supply straps on M5. The top routes signals up to M7 and places its power mesh on M8 and M9, with stacked vias down to the banks' M5 straps. Power enters at flip-chip bumps on M9, one every 50 µm for each rail, which gives 88 VDD and 84 VSS bumps on this die (the top flow's bump stage writes their feed points). The IR analysis takes them as source points on the straps under each bump.

The bank's abstract gives each of its M5 supply straps as abutting 5 µm segments, since the bank's cells draw their current along the whole strap; the segment ends keep clear of the top's M8 straps of their net at every bank site, so that each via stack lands inside one segment. The top's stacks from M5 to M8 have four rows of cuts in the spine and five onto the banks' straps. Each register file gets M5 stripes of its own across its M4 bars, 0.408 µm wide every 1.2 µm for each net, with five-by-four stacks to the mesh, and stands where two M8 straps of each net cross it.

``clk`` enters at the west edge in the middle and is distributed up and down the spine, with one clock pin per bank on its spine edge. ``axi_clk`` is generated from ``clk`` in the SoC by division by two, with aligned rising edges. The constraints create ``axi_clk`` on its own port, with twice the period and edges on those of ``clk``, and keep the two clocks related. A path between the two domains is therefore an ordinary single-cycle path of 1.176 ns. In ``func`` and ``mbist`` the clocks run at 1.176 ns and 2.352 ns, and in ``shift`` both run at 10 ns.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The plan sized the block at about 177,000 cells, 20,000 in each bank and 17,000 in the spine, with at most 5,600 flops in each bank and in the spine, so that four scan chains of 1,500 hold them. The table gives the size as built, from the synthesis reports and the final netlists (R25). Final cells are the standard cells of the routed netlist, with clock tree, repair and hold buffers, and without fill and tap cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Final cells
     - Flops
   * - ``rlcrx_bank`` (``INTERVALS`` = 8)
     - 20,000
     - 15,465
     - 20,469
     - 4,140
   * - spine
     - 17,000
     - 31,630
     - 76,137
     - 5,948
   * - ``rlcrx``, eight banks and the spine
     - 177,000
     - 155,350
     - 239,889
     - 39,068

The whole block synthesizes to 88% of the planned 177,000 cells, and the routed block holds 36% more than the plan. The bank is 23% under its plan with ``INTERVALS`` at 8, the largest value accepted, so the bank's logic cannot grow to the planned size and the plan overstated it. The bank's bit clears and poll-mark queue add about 1,050 cells to what the bank synthesized to before the bitmap kept the poll marks (14,410). The spine is 14,630 cells (86%) over its plan. Most of the excess is in ``win_scan`` (18,229 cells by unit), which compares and raises RX_Next_Highest of 32 bearers for four lanes at once, searches 512 bits for a scan and judges up to eight poll verdicts a cycle against the copies of RX_Highest_Status. The crossbar ``seg_xbar`` (3,475) and ``csr`` (2,658) come next. The spine's 5,948 flops are 348 over the planned 5,600, but its four chains of at most 1,487 stay under 1,500, so the excess costs area and routing but no scan chain. The final spine holds 2.4 times its synthesized cells, most of them buffers that repair slew, load and hold on the long spine wires. The design was neither padded nor cut to meet the plan. The sign-off limits hold each level's synthesized cells to twice its planned size (40,000 a bank, 34,000 in the spine).

The bank core is sized from the synthesized cell area with scan flops (2,638 µm²), grown by 18.8% to 3,134 µm², and the 4,213 µm² of macros. The growth is what clock tree, timing repair and hold buffers added from synthesis to the routed bank of R25. At 54% utilization this gives (3,134 + 4,213) / 0.54 = 13,605 µm². The core is 259.74 µm high, the macro column with its keep-outs in whole rows, and 52.38 µm wide, the width taken to the nearest site. With 1.08 µm margins the die is 54.54 µm by 261.9 µm, 14,284 µm², which is over the 13,900 µm² that the sign-off limits took from the bank at RTL freeze (see the README's open items). The routed bank lands at 53.92%.

Two bank columns and the spine give a width of 2 × 54.54 + 97.2 = 206.28 µm, the spine being snapped to the site width. About 2,900 nets cross the middle of the spine, where the scanner's own wiring also lies. At 70 µm the global routes overflowed there, and at 80 and 88 µm one to eleven places stayed over at the south edge of the spine's middle and beside the banks' port clusters (runs R11 to R15); at 96 µm none did, until the poll marks of R25 left one or two places a track over, which 97.2 µm and smaller reserves on M3, M5 and M7 cleared. Rows repeat every 272.16 µm, the bank height plus a channel, snapped down to the 2.16 µm M4 pitch so that every bank sits on the same tracks. Four rows give 3 × 272.16 + 261.9 = 1,078.38 µm, so the top die is 206.28 µm by 1,078.38 µm.

Flops
~~~~~

The synthesized netlist of the bank is flat, so its flops are counted by instance name. The spine's cells and flops are counted under each unit of the synthesized top (``make rlcrx-counts`` counts the same by instance). Both tables are of R25.

.. list-table:: Bank flops
   :header-rows: 1

   * - Unit
     - Flops
     - Largest part
   * - ``bank_in``
     - 759
     - FIFO 8 × 83
   * - ``slot_pipe``, ``interval_merge``
     - 1,717
     - macro output registers, M1 and M2 stages, forward register, 256 hole flags
   * - ``bmp_port``
     - 309
     - write buffer 2 × 72, scanner request with its clear range, the bit clear, two poll marks
   * - ``win_mirror``
     - 384
     - mirrors 32 × 12
   * - ``gap_read``
     - 312
     - response beat 128
   * - ``dlv_fifo``
     - 522
     - FIFO 8 × 64
   * - ``bank_mbist``
     - 62
     - address, operation, fail flags and addresses
   * - input registers, reset and mode
     - 75
     -
   * - total
     - 4,140
     -

.. list-table:: Spine cells and flops
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``lane_in`` (4)
     - 1,764
     - 764
   * - ``seg_xbar``
     - 3,475
     - 405
   * - ``win_scan``
     - 18,229
     - 2,655
   * - ``status_build``
     - 1,802
     - 372
   * - ``dlv_arb``
     - 1,085
     - 150
   * - ``thru_pipe``
     - 1,632
     - 816
   * - ``axi_slave``
     - 312
     - 94
   * - ``csr``
     - 2,658
     - 571
   * - ``mbist_seq``
     - 598
     - 110
   * - reset and mode pipeline, output buffers
     - 75
     - 11
   * - total
     - 31,630
     - 5,948

Latency
~~~~~~~

Latency counts from the cycle in which the completing segment is accepted on a lane to the first cycle in which its descriptor is valid on a PDCP port.

.. list-table::
   :header-rows: 1

   * - Stage, at zero load
     - Cycles
   * - lane register, crossbar grant and register
     - 2
   * - spine wire, bank input register
     - 1
   * - issue, macro read registered, M1, M2
     - 4
   * - bank delivery register
     - 1
   * - spine wire and arbiter, PDCP register
     - 1
   * - a write edge that delays issue
     - 1
   * - total
     - 10

Under the sustained workload banks complete in clusters, so a completing segment can wait two cycles for its bank and two for a PDCP port at once. The bound is then 10 + 2 + 2 = 14 cycles, the required limit with nothing to spare. The testbench measured no more than the zero-load latency in that workload (see Measured figures), so the joint wait did not arise there.

Throughput
~~~~~~~~~~

A bank accepts one segment every two cycles, so eight banks sustain four segments a cycle when SNs are spread over the banks. Two PDCP ports carry two deliveries a cycle, so four segments a cycle hold only while SDUs average at least two segments. Whole SDUs run at two segments a cycle. The sustained workload feeds four distinct banks every cycle with three segments an SDU, no loss and no poll, so the PDCP ports carry 1.33 deliveries a cycle and no gap read takes an issue pair. It reaches 4,000 segments per 1,000 cycles. Bearers that share a bank and a lane run slower.

Measured figures
~~~~~~~~~~~~~~~~

The testbench reports these figures in its sustained workload and MBIST runs. A rate counts accepted segments per 1,000 cycles over the measured window.

.. list-table::
   :header-rows: 1

   * - Testbench figure
     - Measured
     - Required
   * - ``FIGURE segments_per_kcycle``
     - 4,000
     - 4,000, four segments a cycle
   * - ``FIGURE latency_max_cycles``
     - 10
     - 14 at most
   * - ``FIGURE mbist_cycles``
     - 2,575
     - under 3,000

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR limit of 3% of 0.63 V (18.9 mV) is split into 1.0% (6.3 mV) inside a bank and 2.0% (12.6 mV) at the top, because the two drops add. Macro power for IR is 2 mW for a 256x64, 3.5 mW for a 256x128 and 1 mW for a 32x46, so a bank's macros draw 2 × 2 + 2 × 3.5 = 11 mW, and all 34 macros draw 90 mW. Logic power comes from the sustained workload's activity.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Period
     - 1,176 ps, 35 ps setup and 8 ps hold uncertainty, 5% OCV
   * - Macro paths
     - At least 60 ps setup slack in ``func``. The macro views are typical only, so they carry a 10% derate and their figures are estimates. The 218 ps clock-to-output of a macro lands in a register.
   * - Bank ports
     - As in the next table
   * - External ports
     - As in the interface document, 590 ps for the MAC lanes, 530 ps for PDCP, 470 ps for the uplink MAC, 650 ps for the through bus and 940 ps for AXI4-Lite
   * - Same-slot merge loop
     - Two cycles, forward register through M1 and M2
   * - Threshold voltage
     - RVT for flops and clock buffers, LVT for logic, SLVT at most 32% of cells

A bank port path has 1,141 ps, the period less the setup uncertainty. Its spine side is one register, one level of selection and up to 1,000 µm of repeated wire. The bank's budgets are the delays outside the bank, counted from the bank's mean clock arrival, and each holds 100 ps for the skew between a spine register and that mean. They were set from the routed bank's own pin-to-register and register-to-pin delays, which the last column gives as routed at these budgets. ``dlv_pop`` gets less, because it drives the delivery FIFO's head-load select without a register.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Outside the bank
     - Spine path, after skew
     - Left in the bank
     - Routed bank
   * - registered inputs
     - 900 ps
     - 800 ps
     - 241 ps
     - 210 ps
   * - outputs
     - 900 ps
     - 800 ps
     - 241 ps
     - 199 ps
   * - ``dlv_pop``
     - 750 ps
     - 650 ps
     - 391 ps
     - 365 ps

In ``shift`` the scan stitch drives each bank's ``scan_in`` from a tester port through one buffer and takes ``scan_out`` to another, and the top gives the tester 4 ns of the 10 ns period at those ports. A bank's scan ports therefore get 5 ns in ``shift``, and every other port keeps its functional budget.

The top times each bank by its own timing view, which gives a bank output at the routed bank's 160 to 190 ps after its mean clock arrival rather than the 241 ps that the budget leaves it. A top that meets timing can therefore still use more than its 900 ps on a bank output, as it did by up to 50 ps at the south end of the first routed top. The top's ECO stage repairs every path from a bank output to 80 ps of setup slack, which covers that difference.

Model checking
--------------

The protocol rules (segment order, duplicates, slot conflicts, window movement and STATUS) were checked in two Murphi models before the bank and scanner RTL was written, and the poll marks and bit clears were added to both models with the RTL that keeps them. ``make model`` builds and runs them and fails on any error, crash or time-out. Each model has a switch for every rule that a counterexample forced, so ``MODEL_OFF=RULE_NAME`` shows that counterexample again.

Message model
~~~~~~~~~~~~~

``model/murphi/rlc_messages.m`` covers the peer, the lanes, two banks, the window scanner and the STATUS builder, with every internal message as a queue that may be served at any time. A message that its receiver does not expect in its state is an error. The model checks that every SDU is delivered once and only when all its bytes arrived, that every SDU below RX_Next is delivered, that the bitmap matches the deliveries inside the window, that RX_Next ≤ RX_Highest_Status ≤ RX_Next_Highest ≤ RX_Next + window, that a STATUS PDU never acknowledges an SDU that was not delivered or reports a delivered one as missing, that scans settle with RX_Next and RX_Highest_Status on missing SDUs, and that the hole flag is right when the block is quiet. From every state a state must be reachable in which the peer has all SDUs acknowledged.

The scanner applies the t-Reassembly start rule on the verdict of a placed segment or of one dropped for a slot conflict or an interval overflow, on a hole report and on an RX_Next move, and an event that meets an expiry in hand waits until the expiry ends. The restart gap read is a request to the owning bank and an answer back, and the restart is judged against RX_Next_Highest as it is when the answer arrives, so lane reports can raise it in between.

Segments may carry a poll. The bank marks the poll of a kept segment in the bit of SN + window through a queue of one entry, and a polled segment waits while the queue is full. The verdict defers a kept poll at or above RX_Highest_Status, which a record of the standard's deferred polls (not in the design) keeps, and reports any other at once. A scan reads the marks of the SNs it passes after every mark queued before it, an RX_Highest_Status scan and an RX_Next scan that passes RX_Highest_Status judge them, and an RX_Next scan clears them before it broadcasts. The model checks that no received bit at or above RX_Next_Highest is set inside the window, that the marks match the deferred polls whenever the scanner is idle, that no scan passes a deferred poll without a report, and that no mark reports where no poll was deferred.

The model is cut down to the following sizes.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - SN space, window
     - 4,096, 2,048
     - 8, 4
   * - SNs a block, blocks
     - 512, 8
     - 2, 4
   * - banks, slots a bank for one bearer
     - 8, 8
     - 2, 1 (SNs two apart share a slot)
   * - bearers
     - 32
     - 1
   * - SDU
     - any length
     - two bytes sent as first and last segment, or whole
   * - SDUs a run
     - unbounded
     - 3 without polls; 2 with polls on every segment; 2 with one re-establishment and polls on the first SDU
   * - segments between peer and banks
     - many
     - one at a time, late copies up to two SDUs back
   * - NACK entries in a STATUS PDU
     - up to the budget
     - one, then the report stops

It leaves out t-StatusProhibit, the storage of triggers (a check acts at the moment of a trigger, and a STATUS request may come at any time), gap ranges (the walk reads the bitmap only), interval overflow, the delivery ports, MBIST and the bit clear's two edges, which the pipeline model covers. Hole reports and block reads are served when they are sent, all banks answer a mark read in one step, and t-Reassembly expires only while the scanner is idle. The verdict judges a poll in the step of its merge, where the RTL judges it a cycle or two later against the copy of RX_Highest_Status. The run starts at RX_Next = 6, so scans, marks and SNs wrap the SN space.

Pipeline model
~~~~~~~~~~~~~~

``model/murphi/bank_pipeline.m`` models one bank cycle by cycle with its tables: input FIFO, tag, intervals (bytes received), bitmap, write buffer, forward register, the issue, read, M1 and M2 stages, the scanner's reads and bit clears, the poll marks and their queue, the delivery FIFO, the completion reports and the scanner's pending flag. It has only the stalls and bypasses stated above. The scanner clears the marks of the SNs it passes before it broadcasts, and the bits outside the window start as ones. It checks that every SDU is delivered once and only when all its bytes arrived, that RX_Next only passes delivered SDUs, that the bitmap matches the deliveries when the bank is idle, that no bit inside the bank's window is cleared, that no completed bit is lost and no cleared bit comes back (against a reference copy of the bitmap at every write edge), that the marks match the polls when the bank is quiet, that neither the write buffer nor the mark queue overflows, and that from every state the bank can drain to idle.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - bearers, SNs, window
     - 32, 4,096, 2,048
     - 1, 8, 4
   * - SNs a bitmap row, slots for the bearer
     - 64, 8
     - 2, 2
   * - input FIFO, delivery FIFO
     - 8, 8
     - 2, 3
   * - segments a run
     - unbounded
     - 4 without polls, or 3 with up to 3 polls (``bank_pipeline_marks``), offered from RX_Next − 1 to RX_Next + 4
   * - SDU
     - any length
     - two bytes, or whole

It leaves out gap reads, hole flags, interval capacity and overflow, RX_Highest_Status and the scans' reading of marks, several bearers, MBIST and the re-establishment sweep with its guards in the bitmap port. Masks are modelled on rows of two bits, so the decoding of a clear's range into a row's bits is not checked there. The broadcast and the scanner request each pass one register, and completion reports pass the delivery FIFO and one register.

Results
~~~~~~~

``make model`` gave the following on this machine with four threads, beside other jobs. Most of each run's time goes to the check that every state can still reach the goal.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``rlc_messages`` (3 SDUs, no polls)
     - 13,246,455
     - 66,548,960
     - 385 s
     - no error
   * - ``rlc_messages_poll`` (2 SDUs, polls on every segment)
     - 4,870,204
     - 24,370,308
     - 131 s
     - no error
   * - ``rlc_messages_reest`` (2 SDUs, one re-establishment, polls on the first SDU)
     - 3,502,323
     - 16,492,197
     - 107 s
     - no error
   * - ``bank_pipeline`` (4 segments, no polls)
     - 4,630,111
     - 17,383,478
     - 254 s
     - no error
   * - ``bank_pipeline_marks`` (3 segments, up to 3 polls)
     - 2,555,832
     - 8,234,088
     - 113 s
     - no error

Findings
~~~~~~~~

Each counterexample below changed a rule of this specification and is a case for the testbench. The state counts are those at which a one-thread run found the error.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Rule switched off
     - Counterexample
     - Rule in this specification
   * - ``RULE_BELOW_RX_NEXT``
     - A scan sees SN RX_Next completed before its completion report arrives and moves RX_Next. The report then matches neither RX_Next nor RX_Highest_Status, so RX_Highest_Status stays below RX_Next (917 states).
     - An SN below RX_Next reads as received, and RX_Highest_Status is raised to RX_Next.
   * - ``RULE_LANE_WINDOW``
     - With RX_Next = 2 a late first segment of SN 0 raises RX_Next_Highest to 1, outside the window (5,673 states).
     - A lane report outside the window changes no state.
   * - ``RULE_RESCAN_BOTH``
     - RX_Next = 0 and RX_Highest_Status = 1. SN 1 completes during an expiry scan, the pending flag repeats only the RX_Next scan, and RX_Highest_Status stays on a delivered SDU (177,746 states).
     - A completion queues the RX_Highest_Status scan also while a scan of the bearer runs, and a pending flag repeats the scan that ran.
   * - ``RULE_DRAIN``
     - A re-establishment sweeps while a block read is in flight. The stale result moves the new RX_Next past an SDU that was never delivered (7,567 states).
     - The sweep waits until the pipeline is drained.
   * - ``RULE_FORWARD``
     - Two segments of one SN back to back in a bank. The second reads the slot before the first writes it, completes the SDU a second time and delivers it twice (1,175,760 states).
     - M1 takes the forward register whenever slot or row match.
   * - ``RULE_BUFFER_AT_READ``
     - A whole SDU completes on the edge a scanner read takes, so its row waits in the write buffer. A repeat of the SDU issued next reads the macro row, is too late for the forward register, and is delivered a second time (3,104,616 states).
     - The read data is merged with the write buffer as it stood at the read edge.
   * - ``RULE_READ_MERGE``
     - SN 1 completes on the edge a scanner read of its row takes. The read returns the macro row without it, the completion report restarts the scan before the buffer drains, and RX_Next stays on a delivered SDU (3,198,212 states).
     - A scanner read returns the row merged with the write buffer, including the row displaced at that edge.
   * - ``RULE_SUPERSEDE``
     - A completion row waits in the buffer, and a later completion of the same row is written straight to the macro. The older buffered row then drains over it and loses the later bit (3,099,118 states).
     - A completion written to the macro deletes buffered entries of its row, and a buffered row replaces an older entry of the same row.

The rules of the bit clear were written with the RTL and then checked in the pipeline model: with ``RULE_READ_MASK``, ``RULE_FORWARD_MASK``, ``RULE_CLEAR_MERGE`` or ``RULE_CLEAR_CANCEL`` off, the model finds a cleared bit that comes back, for example a segment that reads the row at the even edge before a scanner clear writes it and then writes the old bit back. ``RULE_FORWARD_MASK`` needs four segments and shows only in the run without polls. With ``RULE_CLEAR_EMPTY`` off the model found nothing, because breaking it needs more completions during back-to-back clears than four segments give, so the rule rests on the reasoning in Bitmap port and write buffer.

Other rules were decided without a counterexample. With ``RULE_WAIT_FULL``, ``RULE_SKIP_ISSUE`` or ``RULE_PENDING`` off the pipeline model of the block clears still passed; they were not switched off again in the present model. With few segments a run the write buffer seldom fills, so the wait and skip rules of the write buffer rest mainly on the testbench (a whole-SDU workload at the bank's limit while RX_Next advances). The pending flag matters only together with RX_Highest_Status, which the message model covers. The block clears, and with them ``RULE_BLOCK_STEP``, are gone. With ``RULE_STOP_AT_HIGHEST`` off the message model passed with the same state count, because no bit at or above RX_Next_Highest is set, which the model now checks, so a scan never passes it. Three SDUs never fill the window, so the stop at the window end is not exercised there; the RTL ends every scan at the window end.

The rules of the poll marks were written with the RTL and then checked in the message model, each switched off in a one-thread run:

* ``RULE_CLEAR_BEFORE_BROADCAST``: RX_Next moves while the mark of the SN it passed is still set, and that bit is then a received bit at the window end (248 states).
* ``RULE_MARKS_FIRST``: a scan reads a mark before the bank has written it and passes the deferred poll without a report (3,665 states).
* ``RULE_NEXT_JUDGES``: an RX_Next scan that judges no marks passes a deferred poll without a report (9,048 states).
* ``RULE_JUDGE_FROM_HIGHEST``: an RX_Next scan that judges from RX_Next reports again for a poll that an expiry had answered (573,608 states).
* ``RULE_SWEEP_MARKS``: zeros in the mark rows after a sweep claim polls that nobody sent (the start state).
* ``RULE_DROP_MARKS``: a mark still queued at a re-establishment is written inside the new window after the sweep (719 states).
