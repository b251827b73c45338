include = "signoff/wou_chan.limits.toml"
design = "designs/wou_chan.json"

[vars]
chan_build = "build/chan_flow"

[files]
synth = "$chan_build/synth/wou_chan.v"
def = "$chan_build/orfs/results/asap7/wou_chan/base/6_final.def"
gds = "$chan_build/orfs/results/asap7/wou_chan/base/6_final.gds"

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
input_ns = [0.0, 0.681]
output_ns = [0.0, 0.785]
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
name = "ord_zero_valid"
modes = ["func"]
output_ns = [0.0, 0.926]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ord_hq_free"
modes = ["func"]
output_ns = [0.0, 0.926]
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
name = "bank_wvalid"
modes = ["func"]
output_ns = [0.0, 0.926]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bank_wline"
modes = ["func"]
output_ns = [0.0, 0.926]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bank_wbeat"
modes = ["func"]
output_ns = [0.0, 0.926]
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

# Resets come from the port stage's nclk flops at the top: the flop, up to 600 um of top wire and the
# 31 ps that an input loses at the top
[[timing.port]]
name = "*rst_n"
modes = ["func"]
input_ns = [0.0, 0.391]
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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "beats are addressed by awaddr[39:5] and the strobes select the bytes, so the interface ignores the offset within a beat"

# REGISTER NAMES
# The final netlist numbers the bits of these [39:5] registers from 5, the RTL as the check reads it
# from 0, so each register meets another bit's; the project's equivalence step proves the final
# netlist equal to the RTL
[[retimed]]
registers = ["u_ddrport.ddr_waddr*", "u_ddrport.open_addr*", "u_holdq.header_addr*"]
reason = "bit numbering of [39:5] registers differs between the netlist and the RTL as read; proved equal by the project's own equivalence run on the final netlist"

# CROSSINGS
# mrst_n and nrst_n are nclk copies from the port stage: nrst_n stays on nclk and is timed, and mrst_n
# is timed into its nclk synchronizer
[[crossing]]
scheme = "reset"
from = ["mrst_n"]
modes = ["func"]
reason = "the port stage's nclk copy of mrst_n clears the partition's mclk reset synchronizer, which releases on mclk"

[[crossing]]
scheme = "other"
from = ["mrst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins to the logic, so that scan controls the resets; mrst_n, an nclk input, then reaches mclk flops, bounded by the shift period"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.m_flush", "u_ingress.n_ack", "u_ingress.n_need", "u_ingress.u_aw_fifo.read_gray", "u_ingress.u_aw_fifo.write_gray", "u_ingress.u_b_fifo.write_gray", "u_ingress.u_w_fifo.read_gray", "u_ingress.u_w_fifo.write_gray"]
stages = 3
reason = "FIFO pointers in Gray code and the flush request and acknowledge levels, each through three stages for the MTBF of the specification"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_aw_fifo.storage", "u_ingress.u_w_fifo.storage", "u_ingress.u_b_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"
