ifndef TOOLS_FLOW_TOP_MK
TOOLS_FLOW_TOP_MK := 1

# Procs for the project's scripts that hold the tool's own options
export PNR_PROCS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pnr_procs.tcl

# SYNTHESIS AND PLACE AND ROUTE OF THE TOP
TOP_SYNTH ?= gatesyn
TOP_PNR ?= $(shell command -v laypnr)
# Repair goes on with the ends within reach where the worst is out of it: on the first global routes with the
# port stages it stopped at a stage input 128 ps short and left the park and drain paths at -180 ps
TOP_ORFS_TOOLS = OPENROAD_EXE=$(TOP_PNR) ROUTED_REPAIR_TCL=$(TOP_DIR)/tools/routed_repair.tcl PNR_CLOSE_REACHABLE=1

TOP_NETLIST = $(TOP_BUILD)/synth/wou_top.v

# The global router's own line on gcell edges over capacity, empty where there is none
TOP_GRT_OVERFLOW = grep -h "GRT-9010" $(TOP_BUILD)/logs/asap7/wou_top/base/5_1_grt.log | tail -1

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

# Timing, clocks and cells of a stage's database at both corners: $(call top_stage_report,STAGE,PARASITICS)
top_stage_report = rm -f $(TOP_REPORTS)/$(1)_summary.txt; \
  (cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top DB=$(TOP_RESULTS)/$(1).odb SDC=$(TOP_DIR)/constraints/wou_top.sdc \
  PARASITICS=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT=$(TOP_REPORTS)/$(1)_summary.txt $(TOP_TRUNK_SETTINGS) \
  SLOW_LIB_FILES="$(TOP_LIB_FILES) $(wildcard $(CHAN_LIB))" FAST_LIB_FILES="$(TOP_FAST_LIB_FILES) $(wildcard $(CHAN_LIB_FAST))" \
  $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/stage_report.tcl > $(TOP_REPORTS)/$(1)_summary.log 2>&1); \
  status=$$?; cat $(TOP_REPORTS)/$(1)_summary.txt 2>/dev/null || tail -20 $(TOP_REPORTS)/$(1)_summary.log; (exit $$status)

# Trunk arrivals of a stage's database at one corner, alone in its session, and an edit from a case if given:
# $(call top_trunk_report,STAGE,PARASITICS,CORNER[,CASE,SUFFIX])
top_trunk_name = $(TOP_REPORTS)/$(1)_trunk_$(3)$(if $(5),_$(5))
top_trunk_report = rm -f $(call top_trunk_name,$(1),,$(3),,$(5)).txt; \
  (cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top DB=$(TOP_RESULTS)/$(1).odb SDC=$(TOP_DIR)/constraints/wou_top.sdc \
  PARASITICS=$(2) CORNER=$(3) CASE=$(4) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(TOP_TRUNK_SETTINGS) \
  REPORT=$(call top_trunk_name,$(1),,$(3),,$(5)).txt \
  LIB_FILES="$(if $(filter fast,$(3)),$(TOP_FAST_LIB_FILES) $(wildcard $(CHAN_LIB_FAST)),$(TOP_LIB_FILES) $(wildcard $(CHAN_LIB)))" \
  $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/trunk_report.tcl \
  > $(call top_trunk_name,$(1),,$(3),,$(5)).log 2>&1); status=$$?; \
  cat $(call top_trunk_name,$(1),,$(3),,$(5)).txt 2>/dev/null || tail -20 $(call top_trunk_name,$(1),,$(3),,$(5)).log; \
  (exit $$status)

endif
