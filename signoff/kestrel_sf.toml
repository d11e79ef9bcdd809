include = "signoff/kestrel_sf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/kestrel_sf/synth.v"
def = "build/flow/kestrel_sf/final.def"
gds = "build/flow/kestrel_sf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kestrel_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kestrel_sf.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "ksf_bank"
lef = "build/flow/ksf_bank/views/ksf_bank.lef"
gds = "build/flow/ksf_bank/final.gds"
lib = { slow = "build/flow/ksf_bank/views/ksf_bank_SS.lib", typical = "build/flow/ksf_bank/views/ksf_bank_TT.lib", fast = "build/flow/ksf_bank/views/ksf_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement, after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the masks are 21 bits wide and CTRL and STATUS take bits 0 and 3, so no register stores write data bits 31 to 21"

# reset pins in scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "apb_rst_n"]
reason = "with scan_mode high the reset controllers pass both pins straight to their flops, so the tester drives the resets directly and holds them still while it shifts"

# reset pins
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n", "apb_rst_n"]
reason = "each reset pin is sampled as data by the two-flop synchronizer of its own domain, and only the synchronized reset reaches other flops"

# staged resets into the other domain
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2", "u_apb_reset.stage2"]
reason = "the staged core reset crosses to the APB side, and the staged APB reset to the core, each on a two-flop synchronizer, where they clear the status copy and the active masks only while both domains are in reset"

# handshake and level synchronizers
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_apb_regs.commit_req", "u_cfg_sync.commit_ack", "u_cfg_sync.status_req", "u_cfg_sync.status_ack", "all_init_done"]
reason = "the request and acknowledge of the commit and status handshakes change once per transfer, and init_done is a level, so each crosses alone on a two-flop synchronizer"

# words held by the handshakes
[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_apb_regs.staged_mask"]
to = ["u_cfg_sync.commit_mask"]
reason = "the staged masks stay unchanged while the commit request is high, and the core takes them once, on the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_cfg_sync.status_hold"]
to = ["u_cfg_sync.status_copy"]
reason = "the status hold register is loaded only while the status request is low, and the APB side copies it on the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_cfg_sync.refused_hold"]
to = ["u_apb_regs.refused_flag"]
reason = "the refusal is loaded with the commit acknowledge and holds until the next commit, and the APB side reads it only on the first cycle of the synchronized acknowledge"

# scan ports in func, where they carry no traffic but are still timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# shift: the tester's budget on the scan ports, the func budgets elsewhere
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
