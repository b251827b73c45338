ifndef TOOLS_FLOW_TOP_MK
TOOLS_FLOW_TOP_MK := 1

# SYNTHESIS AND PLACE AND ROUTE OF THE TOP
TOP_SYNTH ?= gatesyn
TOP_PNR ?= $(shell command -v laypnr)
TOP_ORFS_TOOLS = OPENROAD_EXE=$(TOP_PNR)

TOP_NETLIST = $(TOP_BUILD)/synth/wou_top.v

# The partition is a black box; its slow view times the paths into it where it exists
$(TOP_NETLIST): $(TOP_DIR)/tools/synth_top.tcl $(TOP_DIR)/constraints/wou_top.sdc $(TOP_DIR)/designs/wou_top.json \
  $(TOP_RTL)
	mkdir -p $(dir $@)
	LIB_FILES="$(TOP_LIB_FILES)" DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(TOP_THREADS) \
	  $(TOP_SYNTH) $(TOP_DIR)/tools/synth_top.tcl $@ $(TOP_DIR)/constraints/wou_top.sdc \
	  $(TOP_DIR)/designs/wou_top.json "$(wildcard $(CHAN_LIB))" > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -A8 "^cells" $(TOP_BUILD)/synth/synth.log

# Timing and the global-route map of the inner corner, on the placed database
TOP_PLACED_REPORT = cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top RESULTS=$(TOP_RESULTS) \
  REPORTS=$(TOP_REPORTS) STREET_UM=$(STREET_UM) PLACED_REPAIR=$(PLACED_REPAIR) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LIB_FILES="$(TOP_LIB_FILES) $(wildcard $(CHAN_LIB))" \
  $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/placed_report.tcl \
  > $(TOP_REPORTS)/placed_report.log 2>&1 || (tail -20 $(TOP_REPORTS)/placed_report.log; exit 1)

endif
