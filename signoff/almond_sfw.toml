include = "signoff/almond_sfw.limits.toml"
design = "designs/almond_sfw.json"

[files]
synth = "build/almond_sfw/synth/almond_sfw.v"
def = "build/almond_sfw/final/almond_sfw.def"
gds = "build/almond_sfw/final/almond_sfw.gds"

[[mode]]
name = "func"
sdc = ["constraints/almond_sfw.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almond_sfw.shift.sdc"]

# Hardened bank, placed four times
[[macro]]
name = "sfw_bank"
lef = "build/sfw_bank/views/sfw_bank.lef"
gds = "build/sfw_bank/final/sfw_bank.gds"
lib = { slow = "build/sfw_bank/views/sfw_bank_slow.lib", fast = "build/sfw_bank/views/sfw_bank_fast.lib", typical = "build/sfw_bank/views/sfw_bank_typical.lib" }

# Descriptor and write-back queue macros
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Data macros inside the bank
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=workload"

# Own checks, each planted with a fault that it must catch
[[fault]]
patch = "tests/cases/xcheck_ready_unreset.patch"
command = "make xcheck"
says = "control outputs unknown"
