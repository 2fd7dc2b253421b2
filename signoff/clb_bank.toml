# Bolson-CLB bank partition
include = "signoff/clb_bank.limits.toml"
design = "designs/clb_bank.json"

[files]
synth = "build/clb_bank/synth/clb_bank.v"
def = "build/clb_bank/final/clb_bank.def"
gds = "build/clb_bank/final/clb_bank.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/clb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clb_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
