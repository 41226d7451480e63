# wkv_engine implementation flow: functional clocks with scan_en free (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock, 900 MHz
create_clock -name clk -period 1111 [get_ports clk]

# Register-port clock, 100 MHz, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Activation stream, west
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 445 [get_ports {act_data[*] act_valid}]
set_input_delay {*}$outside -min 0 [get_ports {act_data[*] act_valid}]
set_output_delay {*}$outside -max 445 [get_ports act_ready]
set_output_delay {*}$outside -min 0 [get_ports act_ready]

# Weight stream, south
set_input_delay {*}$outside -max 610 [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_output_delay {*}$outside -max 610 [get_ports wgt_tready]
set_output_delay {*}$outside -min 0 [get_ports wgt_tready]

# Output stream, east
set_input_delay {*}$outside -max 500 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 500 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid}]

# Scan pins
# They carry no data while scan_en is low. We hold them to the core period
# with a nominal 100 ps outside budget, which leaves more of the cycle than
# their 1.0 ns shift budget leaves of the 2.5 ns test clock, but keeps the
# functional paths to scan_out and scan_group short.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_group[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_group[*]}]

# Register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Register-port crossings
# The request and acknowledge pass two-flop synchronizers and the command and
# read data cross as held words, so each path only needs a bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets and scan enable
# Both resets are asynchronous and enter through synchronizers. scan_en
# changes only while clk is stopped, so no edge can race it. Here it has no
# case analysis, so the registers behind the clock gates stay timed and the
# shift paths into SI get hold repair.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n scan_en}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n scan_en}]

# Scan enables
# scan_en changes only while clk is stopped, and the sign-off modes hold
# every SE pin by case analysis. The 1 ns bound above reaches the scan
# enables too, so that the flow sees and repairs the scan_en tree.
