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
