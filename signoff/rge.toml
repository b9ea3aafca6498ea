include = ["signoff/rge.limits.toml", "signoff/rge_power.toml"]
design = "design.json"
# 150,000 instances flat, so every tool gets four times its usual time
patience = 4

[files]
synth = "build/rge/synth.v"
odb = "build/rge/final.odb"
gds = "build/rge/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rge_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and are stitched into chains in layout; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, synchronized by two flops in rge_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the reset straight through the synchronizer bypass, with test_mode static"

[[allow]]
what = "constant_output"
names = ["cred_data[8]", "cred_data[9]", "cred_data[10]", "cred_data[11]", "cred_data[12]", "cred_data[13]", "cred_data[14]", "cred_data[15]"]
reason = "bits 15:8 of a credit return give the credits returned, which is always 1 (Interface, Receive credits)"

# In func the scan chain ends get 470 ps outside against clk, so that no endpoint is unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
