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

# The bank is tested where it stands, in the top's bench, which needs the tag SRAMs too.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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

# Chains 8 to 39 come straight from the top's ports, so they get most of the period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Commands from the band's registers and results to its return queues
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The bank's own bench checks ret_tag and cmd_credit at the bank's ports, where the top's bench cannot see them.
[[extra_bench]]
top = "tb_clb_bank"
files = ["tests/bank/tb_clb_bank.sv"]
plusargs = ["+seed=1", "+seed=2"]
