create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# reset
# rst_n is asynchronous and reaches only the first synchronizer stage in this mode, so it is bounded to one
# period instead of given a budget, and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
