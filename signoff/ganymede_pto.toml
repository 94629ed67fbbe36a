# Ganymede-PTO sign-off configuration, base revision
include = "signoff/ganymede_pto.limits.toml"
design = "design.json"
patience = 4

# Folder of the final database and GDS, for example -D layout=build/other
[vars]
layout = "build/flow"

[files]
synth = "build/flow/results/asap7/ganymede_pto/base/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Functional mode: scan off, both clocks at speed
[[mode]]
name = "func"
sdc = ["constraints/ganymede_pto.sdc"]

# Scan shift: every clock port at 100 MHz, scan_en and test_mode high
[[mode]]
name = "shift"
sdc = ["constraints/ganymede_pto_shift.sdc"]

# Scan ports in function, and every port in scan shift
# The specification budgets only the functional interfaces. Scan ports get the
# command port's budget in function, and a quarter of the 10 ns shift period
# in shift mode, as the SDC of each mode sets them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ack0_*", "ack1_*", "cmd_*", "exp_*", "time_us*", "ring_in_*", "ring_out_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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
