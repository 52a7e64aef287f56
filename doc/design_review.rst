Design review
=============

The plan was reviewed twice before design work, each time by engineers who had no part in it and who worked concrete cases through it. The first review gave DR-1 to DR-13, the second review SR-1 to SR-5. Findings of the two Murphi models that changed the specification are listed as MC rows. Every fix below is in the specification, and every row names the testbench run (``test=NAME``) or model run (``make model``) that covers it. In run R25, sign-off ran every testbench run named here on the RTL and on the final netlists of both levels, and all passed; ``make model`` passed all five runs of the two models.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - SN RX_Next+1 completes while a scan for RX_Next reads its row. The scan stops at RX_Next+1, the bank had judged the completion against its lagging mirror, and no later event starts a scan, so RX_Next never moves again. A block with no zero also ended a scan.
     - high
     - The scanner judges every completion against its own RX_Next. A completion of the bearer during a scan sets a pending flag and the scan runs again. A scan that finds no zero steps into the next block.
     - ``test=window``, ``bank_pipeline``
   * - DR-2
     - t-Reassembly expires with RX_Highest_Status = 12 and SN 12 then completes. Nothing moves RX_Highest_Status, so SN 12 is never acknowledged and the peer retransmits it until radio link failure.
     - high
     - A completion equal to RX_Highest_Status starts a scan from it, under the same pending rule.
     - ``test=status``, ``rlc_messages``
   * - DR-3
     - After power-up, a core reset, MBIST or a re-establishment, stale tag and bitmap words drop SNs for good as conflicts or duplicates, or merge old intervals into a new SDU.
     - high
     - Every bank zeroes all tag and bitmap words after each functional reset and at the end of MBIST, the scanner writes both register files, and all ready outputs stay low for the 256-cycle sweep. A re-establishment sweeps one bearer.
     - ``test=resets``, ``test=mbist``, ``test=reest``
   * - DR-4
     - A partial SDU holds slot {2,0}, and SNs 64, 128 and on arrive whole on the same slot. Each is dropped as a conflict, so one lost segment costs up to 31 retransmitted SDUs.
     - medium
     - A whole SDU checks only the window and the bitmap, completes without claiming the slot, and frees the slot when the slot holds the same SN.
     - ``test=segments``, ``rlc_messages``
   * - DR-5
     - SN 7 = RX_Next is the highest SN and its middle segment is lost. RX_Next_Highest = RX_Next + 1, and only the bank knows about the hole, so t-Reassembly never starts and the polled STATUS is deferred.
     - medium
     - The banks report a per-slot hole flag for the SN equal to RX_Next, after every merge and on every RX_Next broadcast (see SR-4).
     - ``test=inorder`` (case inorder_hole), ``test=status`` (case status_hole), ``rlc_messages``
   * - DR-6
     - 60 wholly missing SNs make a 123-byte STATUS PDU against a 40-byte grant. The header had gone out first with ACK_SN = 220, so a cut report acknowledged SNs that never arrived.
     - high
     - ``ul_budget`` is sampled when a report starts. The builder stops before the first NACK entry that does not fit, sets ACK_SN to the first SN not reported, and sends the header beat last with ``ul_last``.
     - ``test=status``, ``rlc_messages``
   * - DR-7
     - A core reset in mid-traffic clears the through-bus stages, so another block's data is replaced without notice.
     - high
     - The through-bus flops have no reset and no clock gate, and neither ``rst_n`` nor ``mbist_mode`` acts on them.
     - ``test=resets``, ``test=mbist``
   * - DR-8
     - ``mbist_mode`` rises while a bank holds granted descriptors. The bank issues into collars that select the BIST side, posts a false delivery, and a timer expiry reads March data as bearer state.
     - medium
     - While ``mbist_mode`` is 1 every functional unit is held in reset, so ``mac_ready``, ``pdcp_valid`` and ``ul_valid`` stay low. The initialization sweep runs when the mode ends.
     - ``test=mbist``
   * - DR-9
     - Registering every bank signal on both sides put about 6,700 flops in the spine, over the 6,000 that four chains of 1,500 hold.
     - high
     - Bank signals are registered inside the bank only, with one cycle of spine wire, and the spine is budgeted unit by unit at 5,600 flops.
     - flop count of the first synthesis, scan stitching report. The spine holds 5,878 flops (R24), over its budget, in four chains of at most 1,470 (``make final-checks``).
   * - DR-10
     - With three segments an SDU on four distinct banks a cycle, banks complete in clusters and the last delivery waits two cycles for its bank and two for a PDCP port, which gave 15 cycles.
     - high
     - The spine-side delivery register is removed. Zero-load latency is 10 cycles and the joint worst case 14.
     - ``test=workload``
   * - DR-11
     - A bank at its limit stalls one issue pair for a scanner read. Arrivals stay at one segment every two cycles, so the loss is never made up and the lanes stall.
     - medium
     - Scanner reads and bit clears take write edges, and the displaced completion write waits in a two-row write buffer that reads check (refined by SR-2).
     - ``test=workload``, ``test=window``, ``bank_pipeline``
   * - DR-12
     - Whole SDUs on all four lanes complete four a cycle, but two PDCP ports carry two, so the block settles at two segments a cycle.
     - medium
     - None possible, because the requirements fix two PDCP ports. The specification states that four segments a cycle hold while SDUs average at least two segments.
     - ``test=workload`` (its whole-SDU phase)
   * - DR-13
     - The credit round trip from the crossbar to a bank is about six cycles, so a four-entry input FIFO throttles a bank below one segment every two cycles.
     - medium
     - The bank input FIFO has eight entries, and each bank's selection is fed straight from the crossbar register.
     - ``test=workload``
   * - SR-1
     - RX_Next = RX_Highest_Status = 511 and SN 511 completes. The RX_Next scan moves RX_Next into block 1 and clears block 0, and the second scan then reads zeros and leaves RX_Highest_Status below RX_Next. A STATUS walk held by ``ul_ready`` reads a block cleared behind it in the same way and NACKs delivered SNs.
     - high
     - In every scan and STATUS walk an SN below the current RX_Next counts as received, and RX_Highest_Status is raised to RX_Next whenever it would fall below it.
     - ``test=window``, ``test=status``, ``rlc_messages``
   * - SR-2
     - A scanner read arrives with the write buffer full and a completion write in M2, so the displaced row has nowhere to go. With whole SDUs at the bank's limit every write edge carries a completion and the buffer never drains.
     - high
     - Scanner reads wait while the buffer is full, and bit clears until it is empty. The bank skips one issue pair while one waits, so a write edge comes free. A bit clear deletes the buffered entries of its row, which its read included.
     - ``test=bank0``, ``test=workload``, ``bank_pipeline`` (clears and read merging only, the model never fills the buffer)
   * - SR-3
     - A re-establishment sweeps the tables while a scan result, a delivery or a completion report of the bearer is in flight. The stale result moves the new RX_Next past an SDU that was never delivered.
     - high
     - The lanes are held, the sweep waits until the pipeline is drained (crossbar credits home, no delivery pending, no scan or report), then sweeps tags and bitmap rows (ones in the rows of the poll marks), clears hole flags, the banks' waiting poll marks of the bearer, mirrors, RX_Next flops and the register-file entry. REEST bit 31 reads 1 throughout.
     - ``test=reest``, ``rlc_messages`` (re-establishment run)
   * - SR-4
     - A gap read for t-Reassembly on every merge of SN RX_Next costs an issue pair each time, and competes with STATUS for the single gap port.
     - medium
     - The banks keep a hole flag per slot and report it after each merge of the SN equal to their mirrored RX_Next and on each RX_Next broadcast. Gap reads serve STATUS walks, and one restart question after a t-Reassembly expiry when RX_Highest_Status differs from RX_Next.
     - ``test=inorder``, ``rlc_messages``
   * - SR-5
     - A late copy of an SN below RX_Next reaches the lane. The lane report raises RX_Next_Highest to an SN outside the window, and t-Reassembly starts on it.
     - medium
     - An SN outside [RX_Next, RX_Next+2048) changes no state, and in particular leaves RX_Next_Highest alone.
     - ``test=window`` (case window_old), ``rlc_messages``
   * - MC-1
     - RX_Next = 0 and RX_Highest_Status = 1. SN 1 completes during a scan, the pending flag repeats only the RX_Next scan, and RX_Highest_Status stays on a delivered SN.
     - high
     - A pending flag repeats the scan that ran, and every completion while RX_Highest_Status is above RX_Next queues an RX_Highest_Status scan, so RX_Highest_Status never stays on a delivered SN.
     - ``test=status`` (case status_rescan), ``rlc_messages``
   * - MC-2
     - A completion row waits in the write buffer and a later completion of the same row is written straight to the macro. The older buffered row then drains over it, and the later SN reads as missing for good.
     - high
     - A completion written to the macro deletes buffered entries of its row, and a buffered row replaces an older entry of the same row.
     - ``test=bank0`` (case bank0_buffer), ``bank_pipeline``. No testbench case parks one row twice yet, so the replacement of a buffered row is not reached in simulation.
   * - MC-3
     - A whole SDU completes on the edge a scanner read takes, and a repeat of it issued next reads the macro row before the buffer drains. It is too late for the forward register and is delivered twice.
     - high
     - The read data is merged with the write buffer as it stood at the read edge, and a scanner read also includes the row displaced at its own edge.
     - ``test=bank0`` (case bank0_buffer), ``bank_pipeline``
