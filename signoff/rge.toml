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
