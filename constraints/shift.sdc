# wkv_engine shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Test clock on the core pin, 400 MHz
create_clock -name clk -period 2500 [get_ports clk]

# Group clocks
# Each root gate passes every fourth test-clock edge, so group k sees a 10 ns
# clock that rises on edge 2k + 1 of clk and falls half a test period later.
create_generated_clock -name scan_clk0 -source [get_ports clk] -edges {1 2 9} [get_pins {u_clock.root?0?.u_gate.u_cell/GCLK}]
create_generated_clock -name scan_clk1 -source [get_ports clk] -edges {3 4 11} [get_pins {u_clock.root?1?.u_gate.u_cell/GCLK}]
create_generated_clock -name scan_clk2 -source [get_ports clk] -edges {5 6 13} [get_pins {u_clock.root?2?.u_gate.u_cell/GCLK}]
create_generated_clock -name scan_clk3 -source [get_ports clk] -edges {7 8 15} [get_pins {u_clock.root?3?.u_gate.u_cell/GCLK}]

# Register-port clock, 100 MHz, asynchronous to the others
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable high at its data loads
# The case is put on the scan flops' SE pins and the macros' enables, not on
# the port. The clock gates also read scan_en, and OpenSTA passes no rising
# edge through an ICG whose enable is held at 1, so those loads are left free.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

# The memory wrappers hold every chip enable low while scan_en is high.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_case_analysis 0 [get_pins -of_objects $macros -filter "name == ce_in || name == ren_in || name == wen_in"]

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

# Scan chains
# Chain n lies in group n / 4 and shifts on that group's clock.
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set outside [at_mean_arrival scan_clk1]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set outside [at_mean_arrival scan_clk2]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

set outside [at_mean_arrival scan_clk3]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# Rotation
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 1000 [get_ports {scan_group[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_group[*]}]

# Streams
# The streams are idle in shift, but the scan flops' data pins stay timed.
# Each port keeps its functional budget against the group clock of the
# registers behind it: activation and output in group 0, the weight
# stream's control and low half in group 1 and its high half in group 2.
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 445 [get_ports {act_data[*] act_valid}]
set_input_delay {*}$outside -min 0 [get_ports {act_data[*] act_valid}]
set_output_delay {*}$outside -max 445 [get_ports act_ready]
set_output_delay {*}$outside -min 0 [get_ports act_ready]
set_input_delay {*}$outside -max 500 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 500 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid}]

set low_half {}
set high_half {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit < 128} {
    lappend low_half [get_ports "wgt_tdata\[$bit\]"]
  } else {
    lappend high_half [get_ports "wgt_tdata\[$bit\]"]
  }
}
set outside [at_mean_arrival scan_clk1]
set_input_delay {*}$outside -max 610 [concat $low_half [get_ports {wgt_tvalid wgt_tlast}]]
set_input_delay {*}$outside -min 0 [concat $low_half [get_ports {wgt_tvalid wgt_tlast}]]
set_output_delay {*}$outside -max 610 [get_ports wgt_tready]
set_output_delay {*}$outside -min 0 [get_ports wgt_tready]

set outside [at_mean_arrival scan_clk2]
set_input_delay {*}$outside -max 610 $high_half
set_input_delay {*}$outside -min 0 $high_half

# Register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Register-port crossings
# The request and acknowledge pass two-flop synchronizers and the command and
# read data cross as held words, so each path only needs a bound.
set core_clocks [get_clocks {clk scan_clk*}]
# bound on the request and command words into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_clocks
# bound on the acknowledge and read data into the register port
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to [get_clocks reg_clk]
# no hold check into the core, since the words are held while they cross
set_false_path -hold -from [get_clocks reg_clk] -to $core_clocks
# no hold check into the register port, for the same reason
set_false_path -hold -from $core_clocks -to [get_clocks reg_clk]

# Resets and scan enable
# Both resets are asynchronous and enter through synchronizers. scan_en
# changes only while clk is stopped, so no edge can race it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n scan_en}]
# no hold check, since neither signal changes near a clock edge
set_false_path -hold -from [get_ports {rst_n reg_rst_n scan_en}]
