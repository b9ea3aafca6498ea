create_clock -name clk -period 943 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is static within a mode, so the two clocks never share the tree behind the mux at once
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# test_mode only changes between modes, under reset, so its paths to the clock mux and the reset
# bypass are not timed. Without this the mux select gets a clock gating hold check of a whole shift period.
set_false_path -from [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift [at_mean_arrival scan_clk]

# receive stream
set rx_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*] rx_tvalid}]
set_input_delay {*}$outside -max 360 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max 360 [get_ports rx_tready]
set_output_delay {*}$outside -min 0 [get_ports rx_tready]

# buffer posts
set buf_inputs [get_ports {buf_tdata[*] buf_tvalid}]
set_input_delay {*}$outside -max 470 $buf_inputs
set_input_delay {*}$outside -min 0 $buf_inputs
set_output_delay {*}$outside -max 470 [get_ports buf_tready]
set_output_delay {*}$outside -min 0 [get_ports buf_tready]

# payload
set pay_outputs [get_ports {pay_tdata[*] pay_tkeep[*] pay_tuser[*] pay_tlast pay_tvalid}]
set_output_delay {*}$outside -max 400 $pay_outputs
set_output_delay {*}$outside -min 0 $pay_outputs
set_input_delay {*}$outside -max 400 [get_ports pay_tready]
set_input_delay {*}$outside -min 0 [get_ports pay_tready]

# descriptors
set desc_outputs [get_ports {desc_tdata[*] desc_tvalid}]
set_output_delay {*}$outside -max 470 $desc_outputs
set_output_delay {*}$outside -min 0 $desc_outputs
set_input_delay {*}$outside -max 470 [get_ports desc_tready]
set_input_delay {*}$outside -min 0 [get_ports desc_tready]

# credit return
set cred_outputs [get_ports {cred_data[*] cred_valid}]
set_output_delay {*}$outside -max 425 $cred_outputs
set_output_delay {*}$outside -min 0 $cred_outputs
set_input_delay {*}$outside -max 425 [get_ports cred_ready]
set_input_delay {*}$outside -min 0 [get_ports cred_ready]

# scan chain ends
set_input_delay {*}$outside -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# shift budgets on every port, so that scan paths get hold repair
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 2000 -add_delay $shift_inputs
set_input_delay {*}$shift -min 0 -add_delay $shift_inputs
set_output_delay {*}$shift -max 2000 -add_delay [all_outputs]
set_output_delay {*}$shift -min 0 -add_delay [all_outputs]
