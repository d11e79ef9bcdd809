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
