include = ["signoff/wou_top.limits.toml", "flow/wou_top/power_sources.toml"]
design = "designs/wou_top.json"
patience = 3

[vars]
top_build = "build/top_flow"
chan_views = "build/chan_flow/views"

[files]
synth = "$top_build/synth/wou_top.v"
# The hand-off layout: the routed top after the trunk ECO
def = "$top_build/results/asap7/wou_top/eco/6_final.def"
gds = "$top_build/results/asap7/wou_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wou_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wou_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macro/fakeram_256x128.sv"]

# The routed partition's views, each Liberty view written in a session of its own corner; the typical
# one serves the power check
[[macro]]
name = "wou_chan"
lef = "$chan_views/wou_chan.lef"
gds = "$chan_views/wou_chan.gds"
lib = { slow = "$chan_views/wou_chan_slow.lib", fast = "$chan_views/wou_chan_fast.lib", typical = "$chan_views/wou_chan_typical.lib" }

# Scan ports have no budget of the specification's: the chains carry nothing in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode keeps the functional budgets on the functional ports, and 2 ns on the chains
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ddr*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls take the kit's port driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# STRUCTURE
# The widest writable field is GATE_IDLE's twelve bits, so the upper write data bits have nothing to load
[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field above bit 11 (Interface of the write-ordering unit, APB registers)"

# CROSSINGS
# Each port stage passes registered copies of its synchronized resets to its partition, which
# synchronizes them again on its own clocks, as its own runs check
[[crossing]]
scheme = "other"
from = ["u_fabric*.chan_mrst_q"]
to = ["u_chan*.mrst_n"]
modes = ["func"]
reason = "registered copy of a port stage's synchronized mrst_n, which its partition synchronizes again on mclk and nclk; the copy of nrst_n stays on nclk and is timed"

[[crossing]]
scheme = "reset"
from = ["mrst_n", "nrst_n", "prst_n"]
modes = ["func"]
reason = "raw resets of the three domains, each synchronized locally"

# In func the chains are still, and the constraints leave setup out on the scan ports
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_chan*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in func, so a scan input reaches only the unselected input of its chain's first flop inside the partition"

[[crossing]]
scheme = "other"
from = ["mrst_n", "nrst_n", "prst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins to the logic, so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_chan*.gate_wake"]
stages = 3
reason = "the APB request level into mclk and each partition's wake level out of nclk, through three stages for the MTBF of the specification"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_m"]
stages = 2
reason = "the acknowledgment level into pclk, whose 10 ns period leaves two stages enough resolution time"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata"]
reason = "address, direction and write data of an APB access, held in pclk until the acknowledgment and read in mclk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data_m", "u_apb.error_m"]
reason = "read data and error of an access, held in mclk until the next request and taken in pclk only after the synchronized acknowledgment"
