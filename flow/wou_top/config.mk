export WOU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WOU_TOP_DIR = $(WOU_ROOT)/flow/wou_top

# DESIGN
export DESIGN_NAME = wou_top
export DESIGN_NICKNAME = wou_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export SDC_FILE = $(WOU_ROOT)/constraints/wou_top.sdc

# PARTITION ABSTRACT AND MACROS
export CHAN_LEF ?= $(WOU_ROOT)/build/chan_flow/abstract/wou_chan.lef
export CHAN_LIB ?= $(WOU_ROOT)/build/chan_flow/abstract/wou_chan_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CHAN_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(wildcard $(CHAN_LIB))

# FLOORPLAN
# Least street height: 30 um held the inner corner in the global-route map at the first placement.
# Where the partition row sets a wider die, the street takes the height that the lower arm leaves.
export STREET_UM ?= 30
export DIE_AREA = $(shell tclsh $(WOU_TOP_DIR)/outline.tcl die $(CHAN_LEF) $(STREET_UM))
export CORE_AREA = $(shell tclsh $(WOU_TOP_DIR)/outline.tcl core $(CHAN_LEF) $(STREET_UM))
export FOOTPRINT_TCL = $(WOU_TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(WOU_TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WOU_TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_TAPCELL_TCL = $(WOU_TOP_DIR)/gates.tcl
export PDN_TCL = $(WOU_TOP_DIR)/pdn.tcl
export FASTROUTE_TCL = $(WOU_TOP_DIR)/fastroute.tcl
export POWER_SOURCES = $(RESULTS_DIR)/power_sources.toml

# ROUTING LAYERS
# Partitions keep M1 to M5; the top crosses them on M6 and M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Buffers that timing-driven placement keeps stand at Steiner points, some of them in the notch;
# the long wires are buffered by repair after placement instead
export GPL_KEEP_OVERFLOW = 0

# Cells out of the notch, and repeaters for the channel 4 to 7 buses in the channels between partitions
export POST_GLOBAL_PLACE_TCL = $(WOU_TOP_DIR)/post_place.tcl
