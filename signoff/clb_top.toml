# Bolson-CLB top level
include = "signoff/clb_top.limits.toml"
design = "designs/clb_top.json"
patience = 4

[files]
synth = "build/clb_top/synth/clb_top.v"
def = "build/clb_top/final/clb_top.def"
gds = "build/clb_top/final/clb_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "clb_bank"
lef = "build/clb_bank/views/clb_bank.lef"
gds = "build/clb_bank/final/clb_bank.gds"
lib = { slow = "build/clb_bank/views/clb_bank_slow.lib", fast = "build/clb_bank/views/clb_bank_fast.lib", typical = "build/clb_bank/views/clb_bank_typical.lib" }
report = "build/signoff/clb_bank/report.json"

[[mode]]
name = "func"
sdc = ["constraints/clb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
