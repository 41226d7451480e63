# wkv_engine: the specification's limits for sign-off

kind = "block"
kit = "asap7"

# planned 51,000 placed cells; twice that as the ceiling
cells = 102000

[limits]
# 3% of the supply at 1.25 times the workload's power
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[timing]
# register-port crossings and asynchronous resets
max_delay_ns = 1.0

# shift groups, ahead of the core clock so that they bind first
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# 400 MHz test clock on the core pin
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# weight stream from the shared buffer across the tile row
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and scan enable
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one token through one layer, weight stream never stalling
[[goal]]
figure = "bench_layer_cycles"
max = 14400

# last weight beat to last output beat
[[goal]]
figure = "bench_tail_cycles"
max = 40

# outline: 1.5:1 wide at 52% utilization of the frozen RTL's routed design
[[goal]]
figure = "die_area_um2"
min = 49600
max = 51000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52
