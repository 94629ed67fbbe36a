# Ganymede-PTO functional constraints

# Units are those of the ASAP7 Liberty: ps and fF.

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan off
# scan_en and test_mode are low throughout functional operation, so the scan
# multiplexers pass functional data and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs
# The SRAM macros have only a typical view, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ACK ports
set ack_inputs [get_ports {ack0_valid ack0_data* ack1_valid ack1_data*}]
set_input_delay {*}$core_clock -max 500 $ack_inputs
set_input_delay {*}$core_clock -min 0 $ack_inputs
set ack_outputs [get_ports {ack0_ready ack1_ready}]
set_output_delay {*}$core_clock -max 500 $ack_outputs
set_output_delay {*}$core_clock -min 0 $ack_outputs

# Command and response ports
set command_inputs [get_ports {cmd_valid cmd_op* cmd_conn* cmd_data* cmd_rsp_ready}]
set_input_delay {*}$core_clock -max 625 $command_inputs
set_input_delay {*}$core_clock -min 0 $command_inputs
set command_outputs [get_ports {cmd_ready cmd_rsp_valid cmd_rsp_status* cmd_rsp_conn* cmd_rsp_data*}]
set_output_delay {*}$core_clock -max 625 $command_outputs
set_output_delay {*}$core_clock -min 0 $command_outputs

# Expiry port
set_input_delay {*}$core_clock -max 500 [get_ports exp_ready]
set_input_delay {*}$core_clock -min 0 [get_ports exp_ready]
set expiry_outputs [get_ports {exp_valid exp_conn* exp_kind exp_space* exp_count*}]
set_output_delay {*}$core_clock -max 500 $expiry_outputs
set_output_delay {*}$core_clock -min 0 $expiry_outputs

# Time base
set_input_delay {*}$core_clock -max 680 [get_ports time_us*]
set_input_delay {*}$core_clock -min 0 [get_ports time_us*]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -max 2500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -max 2500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports, chains 0 to 14 on clk and 15 on ring_clk
# The chains carry no data in function, so their ports get half a period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 625 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 625 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# Resets, each launched by its own domain's clock
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Bound the raw resets
# rst_n and ring_rst_n are asynchronous and reach only the first stage of their
# own two-flop synchronizer, so a one-period bound keeps the wire short and hold
# has no meaning there.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the clock crossings
# clk and ring_clk are asynchronous, and every crossing between them passes a
# two-flop synchronizer behind a holding register that stays still until the
# handshake settles. The bound of one core period keeps the skew between the
# held bits well inside the handshake, and hold has no meaning across the two.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Give the command unit's answer two periods from the command's connection
# u_cmd.conn_q loads only when a command is accepted, which happens in the idle
# state, and the unit then steps through the check and mark states before it
# waits. The answer registers (answer_data_q, status_q) load only through
# u_answer_gate, whose enable is the waiting state with the selected bank's
# response valid, or for a bank that is not built the state after the check
# (never, with eight banks). So a path from conn_q to those registers, or to
# their gate's enable, is never captured on the edge after conn_q changes. The
# property is proven on the command unit at eight and at four banks by the
# formal check of the answer multicycle path (formal/cmd_answer.sby, make
# formal). Hold stays on the launch edge.
set answer_launch [get_cells {u_cmd.conn_q*}]
set answer_capture [concat [get_cells {u_cmd.answer_data_q* u_cmd.status_q*}] [get_pins {u_cmd.u_answer_gate.u_cell*/ENA}]]
set_multicycle_path 2 -setup -from $answer_launch -to $answer_capture
set_multicycle_path 1 -hold -from $answer_launch -to $answer_capture
