# Clock and port constraints shared by every mode

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry twice the derate of the cells. The list is taken
# from the linked memories, because ENTRIES decides which descriptor macro is used. An empty list would
# derate every cell, so it stops the run instead.
set macro_cells [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory == 1" *]]
if {[llength $macro_cells] == 0} { error "no memory macro is linked" }
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Scan enable: held low in the functional and BIST modes. In shift mode it is data, since every scan
# pattern switches it between the last shift edge and the capture edge: its tree to the scan enables
# and to the clock gates' test enables is timed there for setup and hold against its budget below.
if {$scan_enable ne "data"} { set_case_analysis $scan_enable [get_ports scan_en] }

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Post command
set post_inputs [get_ports {post_valid post_data[*]}]
set_input_delay {*}$outside -max 530 $post_inputs
set_input_delay {*}$outside -min 0 $post_inputs
set_output_delay {*}$outside -max 530 [get_ports post_ready]
set_output_delay {*}$outside -min 0 [get_ports post_ready]

# Header
set header_inputs [get_ports {header_valid header_data[*]}]
set_input_delay {*}$outside -max 530 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 530 [get_ports header_ready]
set_output_delay {*}$outside -min 0 [get_ports header_ready]

# Payload in
set payload_in_inputs [get_ports {payload_in_valid payload_in_data[*] payload_in_last}]
set_input_delay {*}$outside -max 470 $payload_in_inputs
set_input_delay {*}$outside -min 0 $payload_in_inputs
set_output_delay {*}$outside -max 470 [get_ports payload_in_ready]
set_output_delay {*}$outside -min 0 [get_ports payload_in_ready]

# Match result
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -max 590 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 590 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]

# Payload out
set payload_out_outputs [get_ports {payload_out_valid payload_out_data[*] payload_out_last}]
set_output_delay {*}$outside -max 470 $payload_out_outputs
set_output_delay {*}$outside -min 0 $payload_out_outputs
set_input_delay {*}$outside -max 470 [get_ports payload_out_ready]
set_input_delay {*}$outside -min 0 [get_ports payload_out_ready]

# Register port and reset
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_n}]
set_input_delay {*}$outside -max 650 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 650 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
