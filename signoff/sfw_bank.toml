include = "signoff/sfw_bank.limits.toml"
design = "designs/sfw_bank.json"

[files]
synth = "build/sfw_bank/synth/sfw_bank.v"
def = "build/sfw_bank/final/sfw_bank.def"
gds = "build/sfw_bank/final/sfw_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfw_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfw_bank.shift.sdc"]

# Data macros of the bank
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Macros of the top, simulated where the bank is tested
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["evc_word_en"]
reason = "the frozen design ties evc_word_en high (Almond-SFW interface specification, Bank ports); the ECO drives it from the written bits"

[power]
workload = "test=workload"

# Partition budgets: both sides register at the boundary, so each gets half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
