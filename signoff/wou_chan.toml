include = "signoff/wou_chan.limits.toml"
design = "designs/wou_chan.json"

[files]
synth = "build/chan_flow/synth/wou_chan.v"
def = "build/chan_flow/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/wou_chan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wou_chan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macro/fakeram_256x128.sv"]

# PORT BUDGETS
# Derived from the top's budgets and the top wire to each partition pin (specification, Constraints
# and crossings); the most specific names come first
[[timing.port]]
name = "bank_rdata"
modes = ["func"]
input_ns = [0.0, 0.583]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bank_wdata"
modes = ["func"]
output_ns = [0.0, 0.508]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "gate_wake"
modes = ["func"]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ddr*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ord*"
modes = ["func"]
input_ns = [0.0, 0.538]
output_ns = [0.0, 0.538]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bank*"
modes = ["func"]
input_ns = [0.0, 0.538]
output_ns = [0.0, 0.538]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "gate*"
modes = ["func"]
input_ns = [0.0, 0.538]
output_ns = [0.0, 0.538]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode times every port against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks and resets have no budget, only the driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["mrst_n", "nrst_n"]
modes = ["func"]
reason = "raw resets of the partition's two domains, each synchronized locally"

[[crossing]]
scheme = "other"
from = ["mrst_n", "nrst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins to the logic, so that scan controls the resets"
