export PLATFORM = asap7
export DESIGN_NAME = wou_chan
export DESIGN_NICKNAME = wou_chan

export CHAN_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
CHAN_ROOT := $(abspath $(CHAN_FLOW_DIR)/../..)

# SYNTHESIS
# The netlist comes from the team's synthesis (tools/), copied in as 1_2_yosys.v
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(CHAN_ROOT)/constraints/wou_chan.sdc
export CHAN_SDC = $(SDC_FILE)

# LIBRARIES
# LVT first: flops, clock buffers, taps and ties are LVT; SLVT stays under 28% of cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# The outline is frozen in outline.tcl; the layout check holds the placed design to this utilization
export CHAN_UTILIZATION = 58
export CHAN_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(CHAN_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(CHAN_FLOW_DIR)/pins.tcl
# Synthesis gives each tied port its own tie cell. The flow's tie repair would place the scan outputs'
# ties at their pins, outside the rows; the scan stitch removes them instead.
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(CHAN_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(CHAN_FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(CHAN_FLOW_DIR)/post_tapcell.tcl
export PDN_TCL = $(CHAN_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(CHAN_FLOW_DIR)/check_grid.tcl

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.66
export CHAN_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHAN_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(CHAN_FLOW_DIR)/post_place.tcl

# CLOCK TREE
# Both trees start at the partition's own pins on the north edge
export PRE_CTS_TCL = $(CHAN_FLOW_DIR)/pre_cts.tcl
# SLVT clock buffers: with LVT ones the mclk registers sat 208 to 218 ps behind the port, and with the
# top's trunk and regional gate in front of them flat insertion came to 631 ps against 600
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# REPAIR
# Hold inside the partition reads a few ps worse in flat timing than alone, and sign-off read 4.6 ps
# at the fast corner after a repair with a margin of 10
export HOLD_SLACK_MARGIN = 20
# Setup is repaired with 15 ps in hand: the sign-off run's extraction read the AXI input paths 9 ps worse
# than the flow's own after a repair to zero
export SETUP_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHAN_FLOW_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS = 1
