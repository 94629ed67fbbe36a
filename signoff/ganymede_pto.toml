# Ganymede-PTO sign-off configuration, base revision
include = "signoff/ganymede_pto.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ganymede_pto/base/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Functional mode: scan off, both clocks at speed
[[mode]]
name = "func"
sdc = ["constraints/ganymede_pto.sdc"]

# Scan shift: every clock port at 100 MHz, scan_en and test_mode high
[[mode]]
name = "shift"
sdc = ["constraints/ganymede_pto_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# Asynchronous inputs and the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only its own domain's two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"
