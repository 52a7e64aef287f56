{
 "top": "rlcrx_bank",
 "files": [
  "rtl/common/rlcrx_pkg.sv",
  "rtl/common/clk_gate.sv",
  "rtl/common/rf_1r1w_32x46.sv",
  "rtl/common/sram_sp_256x128.sv",
  "rtl/common/sram_sp_256x64.sv",
  "rtl/bank/bank_in.sv",
  "rtl/bank/bank_mbist.sv",
  "rtl/bank/bmp_port.sv",
  "rtl/bank/dlv_fifo.sv",
  "rtl/bank/gap_read.sv",
  "rtl/bank/interval_merge.sv",
  "rtl/bank/rlcrx_bank.sv",
  "rtl/bank/slot_pipe.sv",
  "rtl/bank/win_mirror.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [],
 "bench": {
  "top": "rlcrx_tb",
  "files": [
   "rtl/spine/axi_slave.sv",
   "rtl/spine/csr.sv",
   "rtl/spine/dlv_arb.sv",
   "rtl/spine/lane_in.sv",
   "rtl/spine/mbist_seq.sv",
   "rtl/spine/scan_search.sv",
   "rtl/spine/seg_xbar.sv",
   "rtl/spine/status_build.sv",
   "rtl/spine/thru_pipe.sv",
   "rtl/spine/win_scan.sv",
   "rtl/rlcrx.sv",
   "tb/rlcrx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload",
   "+test=mbist +mem_fault=u_bank5.u_int_hi:201:97:1:6500:11500,u_rf0:21:37:0:11500,u_rf1:10:4:1:11500,u_bank0.u_tag:3:63:0:11500,u_bank0.u_int_lo:128:0:1:11500,u_bank0.u_int_hi:255:127:0:11500,u_bank0.u_bitmap:77:31:1:11500",
   "+test=resets",
   "+test=axi",
   "+test=merge",
   "+test=inorder",
   "+test=window",
   "+test=status",
   "+test=segments",
   "+test=reest",
   "+test=bank0",
   "+test=backpressure +seed=3"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rlcrx_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/constraints/rlcrx_bank_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
