include = "signoff/wkv_engine.limits.toml"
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

# kit macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# register port: request and acknowledge through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register port is asynchronous to the core; the request crosses through wkv_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset is synchronized in the domain it resets"

[power]
mode = "func"
workload = "test=workload"
