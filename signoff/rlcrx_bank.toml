include = "signoff/rlcrx_bank.limits.toml"
design = "designs/rlcrx_bank.json"

[files]
synth = "build/rlcrx_bank/1_synth.v"
def = "build/rlcrx_bank/final.def"
gds = "build/rlcrx_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rlcrx_bank_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rlcrx_bank_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rlcrx_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

# The bank is tested where it stands, so the top's register files need a model too
[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

# Port budgets of the bank, the spine's share of a flop-to-flop cycle with
# 100 ps of skew, as derived in the functional SDC. dlv_pop has the smallest
# input budget, because it is not registered in the bank. A named entry after
# "*" can only tighten it, so "*" carries dlv_pop's budget and the registered
# inputs are named in the entry after it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["rst_n", "mbist_mode", "test_mode", "scan_en", "scan_in", "bank_id", "seg_*", "rxn_*",
  "reest_*", "bmp_req_*", "gap_req_*", "mbist_start"]
input_ns = [0.0, 0.900]

[[allow]]
what = "unread_input"
names = ["gap_req_sn[0]", "gap_req_sn[1]", "gap_req_sn[2]"]
reason = "the spine selects the owning bank by gap_req_valid, and the bank's own number stands for SN[2:0]"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"
