# Urtica-REN scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have one typical view, which is used at every corner, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeregfile_32x46}]

# Hold every flop in shift, since this mode times only the chains
set_case_analysis 1 [get_ports scan_en]

# Hold the reset synchronizers bypassed, since the tester drives reset directly in test
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Core domain ports
set core_inputs [get_ports {decode_valid decode_lane_valid[*] decode_src_arch[*] decode_src_valid[*] decode_dst_arch[*] decode_dst_valid[*] decode_branch[*] decode_move[*] dispatch_ready retire_valid[*] retire_dst_arch[*] retire_dst_tag[*] resolve_valid resolve_mispredict resolve_ckpt_id[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] core_rst_n}]
set core_outputs [get_ports {decode_ready dispatch_valid dispatch_lane_valid[*] dispatch_src_tag[*] dispatch_src_valid[*] dispatch_src_fp[*] dispatch_dst_tag[*] dispatch_dst_valid[*] dispatch_dst_fp[*] dispatch_ckpt_valid dispatch_ckpt_id[*] dispatch_eliminated[*] flush_req fault_uncorrectable scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port, with the scan chain of its own domain
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Register port crossings
# reg_clk and core_clk are asynchronous. The request crosses on a two-flop synchronizer while the command registers
# on reg_clk are frozen, and the acknowledge returns the same way while the core holds its read data, so each
# crossing is bounded to one core period and has no hold check.

# Bound the reg_clk command registers and request into the core domain
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Check no hold into the core domain, because the clocks are asynchronous
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Bound the core acknowledge and read data into the reg_clk domain
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Check no hold into the reg_clk domain, because the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
