include = "signoff/sfw_bank.limits.toml"
design = "designs/sfw_bank_eco.json"

[files]
synth = "build/eco/sfw_bank/synth/sfw_bank.v"
def = "build/eco/sfw_bank/final/sfw_bank.def"
gds = "build/eco/sfw_bank/final/sfw_bank.gds"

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

# The change is made in metal on the frozen bank's routed database
[frozen]
start = "build/sfw_bank/final/sfw_bank.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the word enables are rewired to a spare inverter and a spare buffer that sit beside the eviction port, and the tie cell that drove them stays in place with its output open"

# Change size
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The written bit's net, the port's net, the spares' tie net, and the net
# between the spare inverter and the spare buffer that drives the port. The
# buffer came in because the inverter alone broke the slew limit on the
# frozen top's word-enable net (top-eco-signoff-5).
[[goal]]
figure = "nets_rerouted"
max = 4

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
