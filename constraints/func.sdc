# Urtica-REN functional mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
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

# Hold scan shift off, since the functional mode captures through the flops' data inputs
set_case_analysis 0 [get_ports scan_en]

# Hold the reset synchronizers in use, since their bypass serves only the tester
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Decode
set decode_inputs [get_ports {decode_valid decode_lane_valid[*] decode_src_arch[*] decode_src_valid[*] decode_dst_arch[*] decode_dst_valid[*] decode_branch[*] decode_move[*]}]
set_input_delay {*}$core_outside -max 500 $decode_inputs
set_input_delay {*}$core_outside -min 0 $decode_inputs
set_output_delay {*}$core_outside -max 500 [get_ports decode_ready]
set_output_delay {*}$core_outside -min 0 [get_ports decode_ready]

# Dispatch
set dispatch_outputs [get_ports {dispatch_valid dispatch_lane_valid[*] dispatch_src_tag[*] dispatch_src_valid[*] dispatch_src_fp[*] dispatch_dst_tag[*] dispatch_dst_valid[*] dispatch_dst_fp[*] dispatch_ckpt_valid dispatch_ckpt_id[*] dispatch_eliminated[*]}]
set_output_delay {*}$core_outside -max 625 $dispatch_outputs
set_output_delay {*}$core_outside -min 0 $dispatch_outputs
set_input_delay {*}$core_outside -max 625 [get_ports dispatch_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dispatch_ready]

# Retire
set retire_inputs [get_ports {retire_valid[*] retire_dst_arch[*] retire_dst_tag[*]}]
set_input_delay {*}$core_outside -max 680 $retire_inputs
set_input_delay {*}$core_outside -min 0 $retire_inputs

# Branch resolve
set resolve_inputs [get_ports {resolve_valid resolve_mispredict resolve_ckpt_id[*]}]
set_input_delay {*}$core_outside -max 625 $resolve_inputs
set_input_delay {*}$core_outside -min 0 $resolve_inputs

# Flush and fault
set_output_delay {*}$core_outside -max 560 [get_ports {flush_req fault_uncorrectable}]
set_output_delay {*}$core_outside -min 0 [get_ports {flush_req fault_uncorrectable}]

# Scan ports, held or unobserved in this mode; chain 7 is on reg_clk
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 4000 [get_ports scan_in[7]]
set_input_delay {*}$reg_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$reg_outside -max 4000 [get_ports scan_out[7]]
set_output_delay {*}$reg_outside -min 0 [get_ports scan_out[7]]

# The chains shift only while scan_en is high, and this mode holds it low. The kit's scan flops keep an unconditional
# setup check on their scan input, so the scan ports' 4 ns budgets would fail against a 1.25 ns period. Their setup
# is timed in shift instead, and their hold checks stay here.
set_false_path -setup -from [get_ports scan_in[*]]
# Time no setup from the last flop of each chain to scan_out, which is observed only in shift
set_false_path -setup -to [get_ports scan_out[*]]

# Core reset
set_input_delay -clock core_clk -max 0 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]

# The core reset pin is asynchronous and reaches only the first stage of its synchronizer while scan_mode is low.
# Bound its delay within a core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Check no hold on the asynchronous core reset, because it has no timing relation to the clock
set_false_path -hold -from [get_ports core_rst_n]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
set_input_delay {*}$reg_outside -max 4000 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# The register port reset is asynchronous and reaches only its own synchronizer on reg_clk.
# Bound it to 1 ns beyond its pin budget.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Check no hold on the asynchronous register port reset, because it has no timing relation to the clock
set_false_path -hold -from [get_ports reg_rst_n]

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
