R21: causes of the top's thin margins, and an ECO trial
========================================================

Three figures of R19 meet their targets with little to spare: flat setup
+7.4 ps in func and mbist at SS, flat shift hold +4.0 ps at SS, and +66.0 ps
into the register files against the 60 ps macro-path target. Each path was
timed again on the R19 layout (the final netlists and SPEF of both levels,
one corner a session), with buffers taken out in the session to measure
what a repair had asked for. The layout of R20 is the same, byte for byte.

Flat setup, AXI slave to register block
---------------------------------------

.. code-block:: text

   Startpoint: u_axi_slave/req_addr[4]$_DFFE_PP_ (clocked by axi_clk)
   Endpoint:   u_csr/ack_rdata[1]$_DFFE_PP_ (clocked by clk)
     677.6   clock arrival at the launch register
   1,708.8   data arrival, 504.3 ps of it in 25 hold buffers
   1,716.3   data required
       7.4   slack (MET)

Without the 25 buffers the path has about +372 ps of setup slack. They
were put there for the zero-cycle hold check from ``axi_clk`` to ``clk``
at the fast corner, which is the same in all three modes.

- Eight came from the clock-tree stage. The ``axi_clk`` tree starts with a
  chain of 16 buffers at the port, sized so that its registers are clocked
  with those of ``clk`` at the slow corner. The chain scales with the
  corner more than the wire-heavy ``clk`` tree does, so at the fast corner
  the ``axi_clk`` registers are clocked 35 ps ahead (336.7 against
  371.5 ps), and the hold miss is real.
- Seventeen came from the hold repair at global route. The global-route
  estimates put the ``clk`` tree 37 to 52 ps later than extraction does
  (at the fast corner 449.8 against 385.7 ps at the capture register),
  while ``axi_clk`` moves by 4 to 9 ps. On extracted wires the path needs
  about one buffer: with all 25 taken out, the worst endpoint of the
  crossing misses hold by 2.6 ps.

The two units lie 11 um apart on the west side of the middle fence, so
placement is not the cause. Passing the hold margin to the hold pass
inside the setup repairs changed nothing (the clock-tree database came out
byte for byte the same): that pass repaired only endpoints that missed.
The fixes with a cause are estimates that follow extraction at global
route, and a delay chain sized at the fast corner as well. Both change the
whole top layout.

Flat shift hold
---------------

The worst shift hold path runs from ``s_axi_wdata[1]`` through its input
buffer to ``u_axi_slave/req_wdata[1]``. Sign-off and flat timing count the
port delays from a bank register, since most registers lie in the banks,
while the flow, which sees no bank register, counts them from a spine
register that is clocked 5.7 ps later at SS. That gap takes the 6 ps hold
margin of the repair. Lockup latches (+64.5 ps), scan inputs (+69.4 ps)
and bank scan outputs (+149.6 ps) are not near the limit.

Register-file inputs
--------------------

The worst path runs from ``u_win_scan/look_rx_next[0]`` through a ripple
carry of seven full adders and about ten levels of select logic into
``u_rf0`` ``wdata_in[12]``. The ECO stage repairs these paths to 65 ps and
stops there (43.5 to 65.8 ps in its log), so +66.0 ps is where the repair
ended, not a limit of the path.

Trials on the branch ``margins-eco``
------------------------------------

Each trial rebuilt the top from the routed database of R19, or from its
clock-tree stage, in a scratch build at four threads for layout (two for
the ECO-only trial, whose control run gave the R19 database byte for byte).
None has had a whole sign-off, so the main line and its release keep the
R19 layout, and the branch waits for the next clean ``make signoff``.

1. ECO stage only. Hold from the input ports in shift is repaired with the
   gap to the banks' clock, measured on extracted wires (7.3 ps at SS), as
   extra hold uncertainty on the registers that capture a port path inside
   it. The register-file inputs are repaired to 80 ps with hold checked.
   The same shift repair at global route padded 1,076 registers with 6,221
   buffers and took the SLVT share to 31.3%, because the estimates there put
   the spine's tree 70 ps late and the banks' trunk 30 ps late; it was
   stopped before detailed routing.
2. Estimates from the kit's extraction rules at the clock-tree and
   global-route stages. The clock-tree stage came out different (435 clock
   buffers against 521), and global route overflowed in six places around
   the crossbar (x 70 to 135 um, y 482 to 547 um). Stopped at global route.
3. The extraction rules at global route only. The clock-tree stage is the
   R19 one, global route inserts 252 hold buffers in place of 2,241 with no
   overflow, and the crossing's worst path carries 8 hold buffers in place
   of 25. The ECO's hold repair of the bank outputs then entered at -16.1 ps
   in place of -5.0, and its 1,091 buffers took ``u_bank0`` ``dlv_valid``
   to -19.0 ps against its output budget, which the top's own timing sees
   as slack. Flat timing failed.
4. As 3, with the registers that capture bank outputs keeping the setup
   repair's reserve (85 ps of uncertainty) while the bank outputs' hold is
   repaired. Flat timing passes.

.. list-table::
   :header-rows: 1

   * - Flat timing, ps
     - R19 layout
     - trial 1
     - trial 3
     - trial 4
   * - setup, func, SS
     - +7.4
     - +7.4
     - +32.4
     - +33.6
   * - setup, mbist, SS
     - +7.4
     - +7.4
     - +21.6
     - +21.6
   * - hold, func and mbist, FF
     - +7.5
     - +7.5
     - +10.2
     - +10.2
   * - hold, shift
     - +4.0
     - +9.7
     - +10.2
     - +10.2
   * - worst macro path, func, SS
     - +66.0
     - +81.9
     - +81.0
     - +81.0
   * - least bank budget margin
     - +28.8
     - +28.8
     - -19.0
     - +21.3
   * - cells of the top, SLVT
     - 69,128, 12.1%
     - 69,130, 12.1%
     - 68,141, 4.4%
     - 68,160, 4.4%

Trial 4 is what the branch holds. Sign-off's timing groups (slack,
electrical, clocks, sdc, constrained, exceptions, corners, parasitics) ran
on its routed top with ``--only`` and passed all eight:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3646 s
   PASS  sdc          30 of 30 items passed, 6687 s
   figures: period_ns=1.176 setup_slack_ns=0.030163 hold_slack_ns=0.01269 timed_endpoints=38001 exceptions=5 excepted_endpoints=0
   SIGNOFF PARTIAL rlcrx (not signed off): 8 passed

Sign-off times the banks by their views, so its setup slack (+30.2 ps, was
+30.6) does not see the crossing that flat timing finds, and its hold slack
rose from +11.0 to +12.7 ps. The placement, routing, power, IR, DRC and LVS
groups and the gate-level runs were not run on the branch, and its GDS
was not written. Its least bank budget margin is now on
``u_bank0`` ``gap_rsp_data[99]`` (+21.3 ps, output setup at SS), where the
top's own timing reads about 86 ps and so clears the ECO's 80 ps reserve;
these outputs are the next limit if margins tighten. The ``axi_clk`` delay
chain, sized at the slow corner only, still leaves the ``axi_clk``
registers 35 ps ahead of ``clk`` at the fast corner, which accounts for the
eight hold buffers that remain on the crossing.
