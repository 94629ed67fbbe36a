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

# Clock crossings of the register ring
# Both directions use a two-phase handshake: a toggled request or acknowledge
# through a two-flop synchronizer, and a holding register that its side keeps
# still until the handshake settles.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req_q", "u_ring.cnt_ack_q", "u_ring.u_cfg_core.ack_q", "u_ring.u_cnt_core.req_q"]
modes = ["func"]
reason = "request and acknowledge toggles of the configuration and counter handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold_q"]
to = ["u_ring.u_cfg_core.gran_q", "u_ring.u_cfg_core.init_rtt_q"]
modes = ["func"]
reason = "configuration holding register, taken by the core only after its synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cnt_core.hold_q"]
to = ["u_ring.shadow_q"]
modes = ["func"]
reason = "counter holding register, taken into the ring shadows only after their synchronized request toggles"

# Reserved and unused port bits
[[allow]]
what = "unread_input"
names = ["cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]",
    "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]",
    "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]",
    "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "bits 127:104 of the context are zero (interface description, Command and context); bits 63:62 are zero too, but the command register keeps its flops for them by name, so they count as read"

[[allow]]
what = "unread_input"
names = ["time_us[26]", "time_us[27]", "time_us[28]", "time_us[29]", "time_us[30]", "time_us[31]"]
reason = "the engine reads time_us through now_tick, its bits 25 to 4, and the microseconds below them; deadlines compare modulo 2^22 ticks (specification, Arithmetic)"

[[allow]]
what = "constant_output"
names = ["cmd_rsp_data[104]", "cmd_rsp_data[105]", "cmd_rsp_data[106]", "cmd_rsp_data[107]", "cmd_rsp_data[108]",
    "cmd_rsp_data[109]", "cmd_rsp_data[110]", "cmd_rsp_data[111]", "cmd_rsp_data[112]", "cmd_rsp_data[113]",
    "cmd_rsp_data[114]", "cmd_rsp_data[115]", "cmd_rsp_data[116]", "cmd_rsp_data[117]", "cmd_rsp_data[118]",
    "cmd_rsp_data[119]", "cmd_rsp_data[120]", "cmd_rsp_data[121]", "cmd_rsp_data[122]", "cmd_rsp_data[123]",
    "cmd_rsp_data[124]", "cmd_rsp_data[125]", "cmd_rsp_data[126]", "cmd_rsp_data[127]",
    "cmd_rsp_data[62]", "cmd_rsp_data[63]"]
reason = "bits 63:62 and 127:104 of the context are zero (interface description, Command and context)"

[[allow]]
what = "constant_output"
names = ["cmd_rsp_status[1]"]
reason = "status 2 answers a command for a bank that is not built (interface description, Command and context); with all eight banks built no command gets it, and the lanes answer status 0 or 1"
