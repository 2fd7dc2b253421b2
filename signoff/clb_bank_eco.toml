# Bolson-CLB bank partition after the ECO
name = "clb_bank"
include = ["signoff/clb_bank.limits.toml", "constraints/clb_bank_budgets.toml"]
design = "designs/clb_bank.json"

[files]
synth = "build/clb_bank/synth/clb_bank.v"
def = "build/clb_bank/eco/clb_bank.def"
gds = "build/clb_bank/eco/clb_bank.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The bank is tested where it stands, in the top's bench, which needs the tag SRAMs too.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/clb_bank_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clb_bank_eco_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[frozen]
start = "build/clb_bank/final/clb_bank.def"
keep = ["logic", "pins", "outline", "placement"]
reason = "the ECO changes the released routed bank in place, by threshold swaps of its clock tree and late paths and buffers on its late paths only, so that the top keeps its floorplan and the bank its pins and abstract"

# The bank's own bench checks ret_tag and cmd_credit at the bank's ports, where the top's bench cannot see them.
[[extra_bench]]
top = "tb_clb_bank"
files = ["tests/bank/tb_clb_bank.sv"]
plusargs = ["+seed=1", "+seed=2"]
