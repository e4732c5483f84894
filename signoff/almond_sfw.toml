include = "signoff/almond_sfw.limits.toml"
design = "designs/almond_sfw.json"
# The constraint audit of the top runs on one thread and took over the
# standard hour while other runs shared the machine (top-signoff-3)
patience = 3

[files]
synth = "build/almond_sfw/synth/almond_sfw.v"
def = "build/almond_sfw/final/almond_sfw.def"
gds = "build/almond_sfw/final/almond_sfw.gds"

[[mode]]
name = "func"
sdc = ["constraints/almond_sfw.func.sdc", "constraints/almond_sfw.frozen.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almond_sfw.shift.sdc", "constraints/almond_sfw.frozen.sdc"]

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

# Request bits that the design ignores
[[allow]]
what = "unread_input"
names = ["req_data[148]", "req_data[149]", "req_data[150]", "req_data[151]", "req_data[185]", "req_data[186]", "req_data[187]", "req_data[188]", "req_data[222]", "req_data[223]", "req_data[224]", "req_data[225]", "req_data[259]", "req_data[260]", "req_data[261]", "req_data[262]", "req_data[296]"]
reason = "the mip is taken from lod[7:4], so the fraction lod[3:0] of each lane is ignored, and header bit 296 is reserved (Almond-SFW interface specification, Request port and Updates); lanes 0 to 3 share their bits with the descriptor of a descriptor write, so only the fractions of lanes 4 to 7 go unread"

# Bank chains in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "the bank chains run from these ports straight to the banks' scan inputs, which reach only the scan multiplexers of the banks' flops; in the functional mode scan_en holds every multiplexer on its functional input, and the scan inputs change only while the tester shifts in the shift mode"

[power]
workload = "test=workload"

# Own checks, each planted with a fault that it must catch
[[fault]]
patch = "tests/cases/xcheck_ready_unreset.patch"
command = "make xcheck"
says = "control outputs unknown"
