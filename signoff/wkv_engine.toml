include = ["signoff/wkv_engine.limits.toml", "signoff/wkv_engine.bumps.toml", "signoff/wkv_engine.$power_mode.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# sign-off modes; scan_en is held only at its data loads, never at clock-gate enables
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets for the modes that the specification's port list leaves open. The
# streams keep their functional budgets against the test clock in shift, and
# the scan pins, which carry nothing while scan_en is low, get a nominal
# 100 ps outside budget in func. scan_group, which the specification adds for the shift
# phase, is held like the other scan pins.
[[timing.port]]
name = ["act_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["wgt_*"]
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_group*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_group*"]
modes = ["shift"]
output_ns = [0.0, 1.0]

# kit macros with the project's own simulation models; the package holds
# the shift state that the bench sets and the models count into
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/wkv_macro_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/wkv_macro_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/wkv_macro_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/wkv_macro_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# register port: request and acknowledge through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.handshake_req*", "u_reg_port.core_ack*"]
reason = "the register port is asynchronous to the core; the request and the acknowledge each cross through wkv_sync"

# register port: command and read data, held while the handshake is open
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write*", "u_reg_port.port_addr*", "u_reg_port.port_wdata*", "u_reg_port.read_hold*"]
reason = "the command is taken on the synchronized request and the read data on the synchronized acknowledge; the requester holds the command and the core holds read_hold until the handshake closes"

# Registers that synthesis removes because they hold a constant: the
# inverse scale's leading one, the leading ones of the token mantissa and
# of the exponential's and reciprocal's mantissas, and low bits of four
# carry-save sums in the recurrence, which synthesis finds constant. The
# three leading ones sit on clock gates since release 1.1, so they no
# longer settle to 1 after one edge in the rtl check's RTL. With no
# partner in the netlist they would start free in the rtl check, so what
# they feed rests on its random runs.
[[retimed]]
registers = ["u_token_shift.inverse_mantissa[7]", "u_backend.u_recurrence.term_sum_3[0]", "u_backend.u_recurrence.term_sum_3[1]", "u_backend.u_recurrence.term_sum_3[2]", "u_backend.u_recurrence.gate_sum_6[3]", "u_backend.u_recurrence.gate_sum_6[4]", "u_backend.u_recurrence.e2v_sum_1[0]", "u_backend.u_recurrence.e2v_sum_1[1]", "u_backend.u_recurrence.e2v_sum_1[2]", "u_backend.u_recurrence.e2v_sum_1[3]", "u_backend.u_recurrence.e2v_sum_1[4]", "u_backend.u_recurrence.f2v_sum_1[0]", "u_backend.u_recurrence.f2v_sum_1[1]", "u_backend.u_recurrence.f2v_sum_1[2]", "u_backend.u_recurrence.f2v_sum_1[3]", "u_backend.u_recurrence.f2v_sum_1[4]", "u_backend.u_dequant.token_mantissa[7]", "u_backend.u_recurrence.u_recip.mantissa[15]", "u_backend.u_recurrence.u_exp.mantissa[15]"]
reason = "synthesis removes these registers as constants (no partner in the netlist); they are not retimed"

# scan_en reaches the rotation counter, the root gates' enables, the unit
# gates' test enables, the memories' enables and the core reset
# synchronizer on clk. The specification lets it change only while the
# engine is idle and the test clock is stopped low, so no clock edge meets
# a change.
[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en changes only while the engine is idle and the test clock is stopped low (interface specification, section Scan)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset is synchronized in the domain it resets, and reg_rst_n also into the core domain for the handshake's core side"

# register write data: only CONTROL bits 0 and 1 and the STATUS error bits 8
# to 10 are writable, so synthesis removes the other bits' port registers
[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable field in write-data bits 2 to 7 and 11 to 31"

# Power and IR workloads
# The main run takes the functional workload. The shift workload is run as
# a variant of this configuration, which also takes the idle SRAM power of
# signoff/wkv_engine.shift.toml in place of the full-access power of
# signoff/wkv_engine.func.toml:
#   signoff run signoff/wkv_engine.toml -D power_mode=shift \
#     -D power_workload="test=scan +period_ns=2.5 +shift_edges=4400" \
#     -D power_from=shift_begin_ns -D power_to=shift_end_ns
# It shifts random data through all 16 chains for 4,400 test-clock edges,
# four times the longest chain, with every macro idle.
[vars]
power_mode = "func"
power_workload = "test=workload"
power_from = "workload_begin_ns"
power_to = "workload_end_ns"

[power]
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

# Deliberate test bugs of tests/cases, each planted in a copy of the project
[[fault]]
patch = "tests/cases/bench_param_read_in_shift.patch"
fails = "bench:run/test=scan"

[[fault]]
name = "param_read_tied"
needs = ["build/flow/final.odb"]
build = "FAULT_DB=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -exit -no_init tests/cases/scan_shift_param_read_tied.tcl"
command = "bash scripts/scan_shift.sh build/flow/final.odb"
says = "SCAN FAIL"

[[fault]]
patch = "tests/cases/xcheck_out_valid_reset.patch"
command = "bash scripts/xcheck.sh"
says = "XCHECK FAIL"

[[fault]]
name = "floorplan_macro_r90"
needs = ["build/flow/5_scan.odb"]
build = "FAULT_DB=build/flow/5_scan.odb FAULT_OUT=build/flow/5_scan.odb openroad -exit -no_init tests/cases/floorplan_macro_r90.tcl"
command = "CHECK_DB=build/flow/5_scan.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "check_floorplan: FAILED"

[[fault]]
name = "floorplan_pin_north"
needs = ["build/flow/5_scan.odb"]
build = "FAULT_DB=build/flow/5_scan.odb FAULT_OUT=build/flow/5_scan.odb openroad -exit -no_init tests/cases/floorplan_pin_north.tcl"
command = "CHECK_DB=build/flow/5_scan.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "check_floorplan: FAILED"

[[fault]]
patch = "tests/cases/flow_sdc_no_tlast_delay.patch"
needs = ["build/flow/5_scan.odb"]
command = "CHECK_DB=build/flow/5_scan.odb CHECK_SDC=constraints/flow.sdc CHECK_SCAN_ENABLE=X openroad -exit -no_init scripts/check_flow.tcl"
says = "missing set_input_delay. wgt_tlast"

# Flow control at the edges of a layer: a pause before the last channel
# beat, parameter beats offered every other cycle in either phase, and the
# tail after output stalls that end shortly before the last weight beat
[[extra_bench]]
top = "wkv_flow_control_tb"
files = ["tests/flow_control_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=act_gap", "+test=param_gap +phase=0", "+test=param_gap +phase=1", "+test=tail_stall"]
