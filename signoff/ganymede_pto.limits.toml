# Ganymede-PTO sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                     # planned cells; the bar is 1.5 times this

[limits]
ir_drop_pct = 2                    # per rail

[timing]
max_delay_ns = 1.25                # crossings and asynchronous inputs, one core period

# Core and ring clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

# Scan shift drives every clock port at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# ACK ports, north edge
[[timing.port]]
name = ["ack0_*", "ack1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Command and response ports, east edge
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Time base, west edge
[[timing.port]]
name = ["time_us*"]
modes = ["func"]
input_ns = [0.0, 0.68]

# Expiry port, south edge
[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register ring, west in and east out
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.5]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_64x28 = 0.4 }

[[goal]]
figure = "bench_ack_per_cycle"
min = 1.99

# Base outline: 50% utilization of the frozen scan-inserted netlist, about
# 4.5:1, with the core margins; the band leaves room for its resynthesis
[[goal]]
figure = "die_area_um2"
min = 53000
max = 57700
