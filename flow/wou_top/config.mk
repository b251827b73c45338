export WOU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WOU_TOP_DIR = $(WOU_ROOT)/flow/wou_top

# DESIGN
export DESIGN_NAME = wou_top
export DESIGN_NICKNAME = wou_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SDC_FILE = $(WOU_ROOT)/constraints/wou_top.sdc

# PARTITION ABSTRACT AND MACROS
export CHAN_LEF ?= $(WOU_ROOT)/build/chan_flow/views/wou_chan.lef
export CHAN_LIB ?= $(WOU_ROOT)/build/chan_flow/views/wou_chan_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CHAN_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(wildcard $(CHAN_LIB))

# FLOORPLAN
# Least street height. With the routed partition's abstract, which closes M1 to M5 over the partitions,
# a 30 um street overflowed global routing by 66,000 tracks at the inner corner, and 60 um by 4,900.
# Where the partition row sets a wider die, the street takes the height that the lower arm leaves.
export STREET_UM ?= 60
export DIE_AREA = $(shell tclsh $(WOU_TOP_DIR)/outline.tcl die $(CHAN_LEF) $(STREET_UM))
export CORE_AREA = $(shell tclsh $(WOU_TOP_DIR)/outline.tcl core $(CHAN_LEF) $(STREET_UM))
# The bank row stands this far above the street. Right on the street, the buses of channels 4 to 7 had
# no room to turn at the inner corner, and global routing failed there (8.1% of the die over capacity);
# the band adds horizontal tracks where they turn without widening the die.
export BANK_BAND_UM ?= 40
export FOOTPRINT_TCL = $(WOU_TOP_DIR)/pins.tcl
# The floorplan hook swaps the flops for their scan twins first (scan_swap.tcl)
export POST_FLOORPLAN_TCL = $(WOU_TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WOU_TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
# The partition's tap cell, so that one tap master serves both levels: the sign-off LVS knows the taps of
# the partitions' rows by the masters that the top instantiates
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export POST_TAPCELL_TCL = $(WOU_TOP_DIR)/gates.tcl
export PDN_TCL = $(WOU_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(WOU_TOP_DIR)/bumps.tcl
export FASTROUTE_TCL = $(WOU_TOP_DIR)/fastroute.tcl
export POWER_SOURCES = $(RESULTS_DIR)/power_sources.toml

# ROUTING LAYERS
# Partitions keep M1 to M5; the top crosses them on M6 and M7. Clock nets above the leaves route on M6
# and M7 too: the trunk's balance came undone where the router mixed M2 and M4 into some of its branches.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# PLACEMENT
# The top's logic gathers at the inner corner whatever the density. With the ordering logic's lookup of
# the entry behind each head the global routes overflowed there by 9,627 tracks at 0.40, 6,072 at 0.30
# and 3,086 at 0.25 (R8's RTL: 1,668 at 0.40).
export PLACE_DENSITY = 0.25
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The top's own chains take scan ports 64 to 79, seven on mclk, one on pclk and eight on nclk for the fabric
# port stages, stitched after a first placement. The scan_en and test_mode trees follow global placement
# (post_place.tcl).
export TOP_SCAN_CHAINS = mclk 7 pclk 1 nclk 8
export TOP_SCAN_FIRST = 64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WOU_TOP_DIR)/scan_stitch.tcl

# Buffers that timing-driven placement keeps stand at Steiner points, some of them in the notch;
# the long wires are buffered by repair after placement instead
export GPL_KEEP_OVERFLOW = 0

# Cells out of the notch, and repeaters for the channel 4 to 7 buses in the channels between partitions
export POST_GLOBAL_PLACE_TCL = $(WOU_TOP_DIR)/post_place.tcl
export CORNER_REPEATER = BUFx6f_ASAP7_75t_L

# Repeater chains on the wires from the port stages of channels 0 to 3 to their partitions, a stage about
# every 115 um
export FABRIC_REPEATER = BUFx16f_ASAP7_75t_SL
export FABRIC_SEGMENT_UM = 115
# Density inside each port stage's region (floorplan.tcl). Repair's own cells stay out of the regions, and
# at 0.70 the hold cells of the stages' inputs found no room in the rows beside them: 684 nclk ends missed
# hold at FF on the global routes, against none at 0.40.
export FABRIC_STAGE_DENSITY = 0.40
export FABRIC_HOLD_BUFFERS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# REPAIR AFTER PLACEMENT
# The regional gates' enable registers move next to their gates first, so that repair buffers their new wires
export PRE_RESIZE_TCL = $(WOU_TOP_DIR)/enables.tcl
export PRE_DETAIL_PLACE_TCL = $(WOU_TOP_DIR)/taps.tcl
# On the sign-off command's parasitics of the routed top 43 pins were over the 320 ps slew limit, up to
# 400 ps, where the flow's estimates had passed them; repair aims 20% below the limit
export SLEW_MARGIN = 20

# CORNERS
# The flow takes CORNERS = slow fast from the clock tree on (flow/top.mk); placement stays at the slow corner
export CHAN_LIB_FAST ?= $(WOU_ROOT)/build/chan_flow/views/wou_chan_fast.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(wildcard $(CHAN_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(wildcard $(CHAN_LIB_FAST))

# CLOCK TREE
# mclk and nclk trunks are built by script, and the tree builder takes only the top's own registers, the
# bank macros and pclk. Trunk buffers are at most TRUNK_SEGMENT_UM apart. At 220 um half the trunk's delay
# was wire, slower on the detailed routes than on the estimates that set the top branch, and the partitions'
# flops came 52.5 ps (SS) and 62.0 ps (FF) after the top's registers. The controller inputs, whose budget
# counts from the top's mean, then had no window between hold at FF and setup at SS. At 110 um the gap is
# 2.6 and 13.6 ps on the detailed routes. The top branch gets
# delay cells until its registers meet the partitions' flops, CHAN_CLOCK_INSERTION_PS behind their ports at
# the slow corner. The figures are the routed partition's mean late register arrival from its mclk pin,
# with its own parasitics and derates (181 to 190 ps at the slow corner, 118 to 127 at the fast one).
export PRE_CTS_TCL = $(WOU_TOP_DIR)/cts_trunk.tcl
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_DELAY_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_SEGMENT_UM = 110
export TRUNK_LAYER = $(MIN_CLK_ROUTING_LAYER)
# Each mclk tap starts with two delay buffers ahead of it, and the balance on the global routes sets each
# chain until its port meets the ports' mean. The trunk's west half had come 20 to 90 ps late. With one
# buffer the late ports could not give any back, and the spread stayed at 68 ps.
export TRUNK_TAP_DELAYS = 2
export CHAN_CLOCK_INSERTION_PS ?= 185
export CHAN_CLOCK_INSERTION_FAST_PS ?= 122
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW_PS = 30

# REPAIR AFTER THE TREE
# SDC_FILE is unset in the later stages, so the post-tree hook reads the constraints from TOP_SDC
export TOP_SDC = $(WOU_ROOT)/constraints/wou_top.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WOU_TOP_DIR)/post_cts.tcl
# Hold at the fast corner read +12.9 ps on the global routes with a margin of 10, and -50.2 ps in the
# sign-off command's run on the detailed routes (controller acknowledgments into the partitions)
export HOLD_SLACK_MARGIN = 60
# The fabric inputs' own margin, from the ports to the port stages' first registers (hold.tcl). At 15 ps the
# delay cells on a W input took 291 ps at SS, and it missed setup by 41.5 ps on the first global routes with
# the stages; the hold ECO on the sign-off command's parasitics mends what is left.
export FABRIC_HOLD_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
# The flow's repair on the global routes did not finish its first pass of repair_design in 50 minutes,
# so the post-route hook repairs timing alone
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(WOU_TOP_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(WOU_TOP_DIR)/post_grt.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(WOU_TOP_DIR)/pre_route.tcl
# Nets of the markers between nets are routed again once, and the routed design is repaired on its own
# extraction
export POST_DETAIL_ROUTE_TCL = $(WOU_TOP_DIR)/post_route.tcl
export ROUTED_REPAIR ?= 1
export ROUTED_HOLD_MARGIN = 10
export ROUTED_REPAIR_TCL

# ECO
# Buffer at partition pins over the slew limit on the routed top, and on the other nets that no larger
# driver mends
export SLEW_BUFFER = BUFx6f_ASAP7_75t_L
export SLEW_WIRE_BUFFER = BUFx12f_ASAP7_75t_L
# Nets whose farthest load lies beyond this get buffers on their wire instead of a larger driver: R8's
# routes left BUFx12f and BUFx16f drivers at 390 to 607 ps over 240 to 430 um
export SLEW_WIRE_UM = 200
# On the sign-off command's slews, shorter wires get buffers too: R11 left a BUFx8 at 349 ps over 78 um
# to eight loads, and BUFx12f and BUFx16f at 364 to 433 ps over 163 to 185 um
export SLEW_FINAL_WIRE_UM = 60
# Hold aimed at on the sign-off command's own parasitics (eco_hold.tcl)
export ECO_HOLD_MARGIN = 2
# Threshold swaps after the hold ECO aim at this setup slack on the flow's extraction, and keep this hold
# slack at FF on it: on R5c and R8 the sign-off command's extraction read hold 7.5 ps and setup about 9 ps
# harsher than the flow's
export ECO_SETUP_MARGIN = 10
export ECO_SETUP_HOLD_MARGIN = 10
# A hold buffer on a failing setup path is removed where its path keeps this hold slack at FF without it:
# the margin above covers the two extractions, and the removal's own wire change is not estimated
export ECO_UNHOLD_MARGIN = 30

# FINAL
# The platform leaves M8 and M9 without resistance, which stops the final report's supply analysis
export PRE_FINAL_REPORT_TCL = $(WOU_TOP_DIR)/final_rc.tcl

# The platform has no GDS of the bank macro, which stays an empty cell. The partition's GDS is merged once
# CHAN_GDS exists, and until then the partition is left empty too.
export CHAN_GDS ?= $(WOU_ROOT)/build/chan_flow/views/wou_chan.gds
export ADDITIONAL_GDS = $(wildcard $(CHAN_GDS))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(wildcard $(CHAN_GDS)),,|wou_chan)
