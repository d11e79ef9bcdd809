include = "signoff/ksf_bank.limits.toml"
design = "designs/ksf_bank.json"

[files]
synth = "build/flow/ksf_bank/synth.v"
def = "build/flow/ksf_bank/final.def"
gds = "build/flow/ksf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksf_bank.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# top-level macros that the bench needs around the bank
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement, after synthesis"

# bank port budgets, derived from the top's floorplan in the specification
# (section Timing budgets): registered at the top's south strip
[[timing.port]]
name = ["lane0_data*", "lane1_data*", "move_mask*", "rst", "bank_id*", "vic_req_ready"]
modes = ["func"]
input_ns = [0.0, 0.50]

# registered in the east column
[[timing.port]]
name = ["vic_rsp_valid", "vic_rsp_data*", "spill_done_valid", "spill_done_tag*"]
modes = ["func"]
input_ns = [0.0, 0.60]

# after the route stage's decision in the same cycle
[[timing.port]]
name = ["lane0_valid", "lane1_valid", "move_in_valid", "move_in_data*", "move_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["rsp_valid", "rsp_data*", "walk_read_done", "move_pending", "init_done"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["vic_req_valid", "vic_req_data*"]
modes = ["func"]
output_ns = [0.0, 0.60]

# feed the route stage's decision, so they leave from registers
[[timing.port]]
name = ["lane_free*", "move_in_free*", "move_out_valid", "move_out_data*"]
modes = ["func"]
output_ns = [0.0, 0.80]

# the victim result carries the whole old entry: the bank takes its presence
# and state, since the tag is the request's own; the entry's parity is not
# checked on this path
[[allow]]
what = "unread_input"
names = ["vic_rsp_data[2]", "vic_rsp_data[3]", "vic_rsp_data[4]", "vic_rsp_data[5]", "vic_rsp_data[6]", "vic_rsp_data[7]", "vic_rsp_data[8]", "vic_rsp_data[9]", "vic_rsp_data[10]", "vic_rsp_data[11]", "vic_rsp_data[12]", "vic_rsp_data[13]", "vic_rsp_data[14]", "vic_rsp_data[15]", "vic_rsp_data[16]", "vic_rsp_data[17]", "vic_rsp_data[18]", "vic_rsp_data[19]", "vic_rsp_data[20]", "vic_rsp_data[21]", "vic_rsp_data[22]", "vic_rsp_data[33]"]
reason = "tag and parity bits of the victim result's old entry, which the bank does not need"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# shift: every port is timed against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
