ifndef CHECKS_MK
CHECKS_MK := 1
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks_sim.mk
include $(CHECKS_ROOT)/tools/checks_pnr.mk

CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
checks_comma := ,
CHECKS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_ICG_MODEL := $(CHECKS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_CELL_MODELS := $(CHECKS_ICG_MODEL) $(addprefix $(CHECKS_CELLS)/asap7sc7p5t_,\
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
CHECKS_MACRO_MODEL := $(CHECKS_ROOT)/model/macro/fakeram_256x128.sv

# The partition's netlist after the scan stitch, and its chain list
CHECKS_CHAN_NETLIST := $(CHECKS_ROOT)/build/chan_flow/orfs/results/asap7/wou_chan/base/3_3_place_gp.v
CHECKS_CHAN_CHAINS := $(CHECKS_ROOT)/build/chan_flow/scan_chains.txt
CHECKS_CHAN_DEF := $(CHECKS_ROOT)/build/chan_flow/placed.def

# The top's placed netlist after its scan stitch, and its chain list
CHECKS_TOP_RESULTS := $(CHECKS_ROOT)/build/top_flow/results/asap7/wou_top/base
CHECKS_TOP_NETLIST := $(CHECKS_TOP_RESULTS)/3_3_place_gp.v
CHECKS_TOP_CHAINS := $(CHECKS_TOP_RESULTS)/scan_chains.txt

# VERDICTS
# Both follow a command whose exit status is in $$status. A check passes only on status 0 with its own
# PASS line and no FAIL line, so a missing tool or file, a crash or a time-out (status 124) fails.
# $(call checks_verdict,NAME,LOG[,TIMEOUT_SECONDS])
checks_verdict = \
  if [ $$status -eq 0 ] && grep -q '^PASS $(1)' $(2) && ! grep -q 'FAIL $(1)' $(2); then exit 0; fi; \
  if [ $$status -eq 124 ]; then echo "FAIL $(1): timed out after $(or $(3),$(CHECKS_SIM_SECONDS)) s"; \
  elif ! grep -q 'FAIL $(1)' $(2); then echo "FAIL $(1): ended with status $$status and no verdict, see $(2)"; fi; \
  exit 1

# A case target passes only when the check fails with the expected line.
# $(call checks_expect_fail,TARGET,LOG,EXPECTED,CASE)
checks_expect_fail = \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(2); then \
    echo "PASS $(1): the check fails on $(4), as it must"; exit 0; \
  fi; \
  echo "FAIL $(1): no '$(3)' from the check on $(4) (status $$status), see $(2)"; exit 1

# PASS and FAIL lines of a simulation log, without the simulator's prefix on $$error
checks_show = grep -h -E '(PASS|FAIL) $(1)' $(2) | sed -E 's/^ERROR: [^ ]+ //'

.PHONY: xcheck xcheck-case scan-shift scan-shift-case scan-shift-top scan-shift-top-case slvt slvt-case flat-timing flat-timing-case flat-timing-inputs

# FOUR-STATE CHECK AFTER RESET
# The RTL by default. NETLIST=FILES puts netlists in place of the RTL modules that they define, so a
# partition netlist runs under the RTL top, and a top netlist with the partition's runs alone.
XCHECK_DIR := $(CHECKS_BUILD)/xcheck
XCHECK_BENCH := $(CHECKS_ROOT)/tb/wou_xcheck_tb.sv
XCHECK_RTL = $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(CHECKS_ROOT)/designs/wou_top.json))
XCHECK_NETLIST_MODULES = $(shell sed -n -E 's/^[[:space:]]*module[[:space:]]+([A-Za-z0-9_]+).*/\1/p' $(NETLIST) 2>/dev/null)
XCHECK_NETLIST_COPIES = $(addprefix $(XCHECK_DIR)/netlist/,$(notdir $(NETLIST)))
XCHECK_FILES = $(if $(NETLIST),\
  $(filter-out $(patsubst %,$(CHECKS_ROOT)/rtl/%.sv,$(XCHECK_NETLIST_MODULES)),$(XCHECK_RTL)) $(XCHECK_NETLIST_COPIES) $(CHECKS_CELL_MODELS),\
  $(XCHECK_RTL) $(CHECKS_ICG_MODEL)) $(CHECKS_MACRO_MODEL) $(XCHECK_BENCH)
XCHECK_LOG = $(XCHECK_DIR)/$(if $(NETLIST),netlist,rtl).log
XCHECK_CASE := $(CHECKS_ROOT)/tests/cases/xcheck_bad_awready.sv

# The kit's models are RVT only. L and SL cells have the same function, so netlists run from copies
# that take the RVT names.
xcheck:
	@rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist
	@for file in $(NETLIST); do \
	  [ -r "$$file" ] || { echo "FAIL xcheck: cannot read $$file"; exit 1; }; \
	  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$$file" > $(XCHECK_DIR)/netlist/$$(basename "$$file") || exit 1; \
	done
	@$(call CHECKS_SIM,wou_xcheck_tb,$(XCHECK_FILES),$(XCHECK_LOG)); status=$$?; \
	  $(call checks_show,xcheck,$(XCHECK_LOG)); \
	  $(call checks_verdict,xcheck,$(XCHECK_LOG))

xcheck-case:
	@mkdir -p $(XCHECK_DIR)
	@$(call CHECKS_SIM,wou_xcheck_tb xcheck_bad_awready,$(XCHECK_RTL) $(CHECKS_ICG_MODEL) $(CHECKS_MACRO_MODEL) \
	    $(XCHECK_BENCH) $(XCHECK_CASE),$(XCHECK_DIR)/case.log); status=$$?; \
	  $(call checks_show,xcheck,$(XCHECK_DIR)/case.log); \
	  $(call checks_expect_fail,xcheck-case,$(XCHECK_DIR)/case.log,FAIL xcheck: axi5_awready is,$(notdir $(XCHECK_CASE)))

# SCAN SHIFT
# NETLIST=FILES and CHAINS=FILE default to the partition after its scan stitch. DESIGN=NAME picks the
# design where a netlist holds several roots.
SCAN_DIR := $(CHECKS_BUILD)/scan_shift
SCAN_NETLIST = $(or $(NETLIST),$(CHECKS_CHAN_NETLIST))
SCAN_CHAINS = $(or $(CHAINS),$(CHECKS_CHAN_CHAINS))
SCAN_CASE := $(CHECKS_ROOT)/tests/cases/scan_swap_chains.sed

# $(call scan_shift_run,NETLIST,OUT_DIR[,CHAINS,SHELLS])
scan_shift_run = NETLIST='$(1)' CHAINS='$(or $(3),$(SCAN_CHAINS))' OUT=$(2) DESIGN='$(DESIGN)' SIMULATOR='$(CHECKS_SCAN_SIM)' \
  CELLS='$(CHECKS_CELL_MODELS)' MODELS='$(CHECKS_MACRO_MODEL)' SHELLS='$(4)' \
  tclsh $(CHECKS_ROOT)/scripts/scan_shift.tcl > $(2)/scan_shift.log 2>&1

scan-shift:
	@rm -rf $(SCAN_DIR)/run && mkdir -p $(SCAN_DIR)/run
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)/run); status=$$?; \
	  cat $(SCAN_DIR)/run/scan_shift.log; \
	  $(call checks_verdict,scan_shift,$(SCAN_DIR)/run/scan_shift.log)

# The case netlist is the stitched netlist with two chain ends swapped by the committed edit
scan-shift-case:
	@rm -rf $(SCAN_DIR)/case && mkdir -p $(SCAN_DIR)/case
	@[ -r "$(SCAN_NETLIST)" ] || { echo "FAIL scan-shift-case: cannot read $(SCAN_NETLIST)"; exit 1; }
	@sed -f $(SCAN_CASE) $(SCAN_NETLIST) > $(SCAN_DIR)/case/swapped.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/case/swapped.v; then \
	  echo "FAIL scan-shift-case: $(notdir $(SCAN_CASE)) changed nothing in $(SCAN_NETLIST)"; exit 1; \
	fi
	@$(call scan_shift_run,$(SCAN_DIR)/case/swapped.v,$(SCAN_DIR)/case); status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(SCAN_DIR)/case/scan_shift.log; \
	  $(call checks_expect_fail,scan-shift-case,$(SCAN_DIR)/case/scan_shift.log,FAIL scan_shift: chain 1$(checks_comma),$(notdir $(SCAN_CASE)))

# SCAN SHIFT OF THE TOP
# The top's own chains on scan ports 64 to 71. NETLIST=FILE and CHAINS=FILE default to the top after its
# scan stitch. No chain of the top passes through a partition, so the partitions are port shells made
# from the partition's synthesized netlist.
SCAN_TOP_NETLIST = $(or $(NETLIST),$(CHECKS_TOP_NETLIST))
SCAN_TOP_CHAINS = $(or $(CHAINS),$(CHECKS_TOP_CHAINS))
SCAN_TOP_SHELLS := $(CHECKS_ROOT)/build/chan_flow/synth/wou_chan.v
SCAN_TOP_CASE := $(CHECKS_ROOT)/tests/cases/scan_top_swap_chains.sed

scan-shift-top:
	@rm -rf $(SCAN_DIR)/top && mkdir -p $(SCAN_DIR)/top
	@$(call scan_shift_run,$(SCAN_TOP_NETLIST),$(SCAN_DIR)/top,$(SCAN_TOP_CHAINS),$(SCAN_TOP_SHELLS)); status=$$?; \
	  cat $(SCAN_DIR)/top/scan_shift.log; \
	  $(call checks_verdict,scan_shift,$(SCAN_DIR)/top/scan_shift.log)

# The case netlist is the top's stitched netlist with the ends of chains 65 and 66 swapped
scan-shift-top-case:
	@rm -rf $(SCAN_DIR)/top_case && mkdir -p $(SCAN_DIR)/top_case
	@[ -r "$(SCAN_TOP_NETLIST)" ] || { echo "FAIL scan-shift-top-case: cannot read $(SCAN_TOP_NETLIST)"; exit 1; }
	@sed -f $(SCAN_TOP_CASE) $(SCAN_TOP_NETLIST) > $(SCAN_DIR)/top_case/swapped.v
	@if cmp -s $(SCAN_TOP_NETLIST) $(SCAN_DIR)/top_case/swapped.v; then \
	  echo "FAIL scan-shift-top-case: $(notdir $(SCAN_TOP_CASE)) changed nothing in $(SCAN_TOP_NETLIST)"; exit 1; \
	fi
	@$(call scan_shift_run,$(SCAN_DIR)/top_case/swapped.v,$(SCAN_DIR)/top_case,$(SCAN_TOP_CHAINS),$(SCAN_TOP_SHELLS)); status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(SCAN_DIR)/top_case/scan_shift.log; \
	  $(call checks_expect_fail,scan-shift-top-case,$(SCAN_DIR)/top_case/scan_shift.log,FAIL scan_shift: chain 65$(checks_comma),$(notdir $(SCAN_TOP_CASE)))

# SLVT SHARE
# NETLIST=FILES or DEF=FILE, and the partition's placed DEF by default
SLVT_DIR := $(CHECKS_BUILD)/slvt
SLVT_MAX_PCT := 28
SLVT_INPUT = $(or $(NETLIST),$(DEF),$(CHECKS_CHAN_DEF))
SLVT_CASE := $(CHECKS_ROOT)/tests/cases/slvt_too_many.v

slvt:
	@mkdir -p $(SLVT_DIR)
	@tclsh $(CHECKS_ROOT)/scripts/slvt_share.tcl $(SLVT_MAX_PCT) $(SLVT_INPUT) > $(SLVT_DIR)/slvt.log 2>&1; status=$$?; \
	  cat $(SLVT_DIR)/slvt.log; \
	  $(call checks_verdict,slvt_share,$(SLVT_DIR)/slvt.log)

slvt-case:
	@mkdir -p $(SLVT_DIR)
	@tclsh $(CHECKS_ROOT)/scripts/slvt_share.tcl $(SLVT_MAX_PCT) $(SLVT_CASE) > $(SLVT_DIR)/case.log 2>&1; status=$$?; \
	  cat $(SLVT_DIR)/case.log; \
	  $(call checks_expect_fail,slvt-case,$(SLVT_DIR)/case.log,FAIL slvt_share: SLVT is,$(notdir $(SLVT_CASE)))

# FLAT TIMING
# Both levels flat, one corner and mode a session, each session alone (about 3 GB). The inputs default to
# the routed partition and the hand-off top (after the trunk ECO); TOP_NETLIST names the synthesized top elsewhere, so only a value
# given on the command line takes its place here.
FLAT_DIR := $(CHECKS_BUILD)/flat_timing
FLAT_TOP_RESULTS := $(CHECKS_ROOT)/build/top_flow/results/asap7/wou_top/eco
FLAT_CHAN_RESULTS := $(CHECKS_ROOT)/build/chan_flow/orfs/results/asap7/wou_chan/base
FLAT_TOP_NETLIST = $(if $(filter command line,$(origin TOP_NETLIST)),$(TOP_NETLIST),$(FLAT_TOP_RESULTS)/6_final.v)
TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
CHAN_NETLIST ?= $(FLAT_CHAN_RESULTS)/6_final.v
CHAN_SPEF ?= $(FLAT_CHAN_RESULTS)/6_final.spef
FLAT_SESSIONS := slow:func slow:shift fast:func fast:shift
FLAT_CASE := $(CHECKS_ROOT)/tests/cases/flat_nclk_pin_late.tcl

# Every Vt of either netlist at one corner (SS or FF), the bank macro last since its view counts in ns
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) $(FLAT_LIB_DIR)/fakeram_256x128.lib

# $(call flat_timing_run,CORNER,MODE,NAME,CASE): report NAME.txt and log NAME.log in FLAT_DIR
flat_timing_run = rm -f $(FLAT_DIR)/$(3).txt; \
  TOP_NETLIST='$(FLAT_TOP_NETLIST)' TOP_SPEF='$(TOP_SPEF)' CHAN_NETLIST='$(CHAN_NETLIST)' CHAN_SPEF='$(CHAN_SPEF)' \
  LIB_FILES="$$(if [ $(1) = fast ]; then echo '$(call flat_libs,FF)'; else echo '$(call flat_libs,SS)'; fi)" \
  SDC='$(CHECKS_ROOT)/constraints/wou_top.sdc $(CHECKS_ROOT)/constraints/wou_flat.sdc' \
  MODE=$(2) CORNER=$(1) REPORT=$(FLAT_DIR)/$(3).txt CASE='$(4)' \
  $(CHECKS_STA) $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/$(3).log 2>&1

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  $(call flat_timing_run,$$corner,$$mode,$${corner}_$$mode); status=$$?; \
	  grep -h -E '^(PASS|FAIL) flat_timing' $(FLAT_DIR)/$${corner}_$$mode.log; \
	  ( $(call checks_verdict,flat_timing,$(FLAT_DIR)/$${corner}_$$mode.log,$(CHECKS_STA_SECONDS)) ) || failed=1; \
	done; \
	exit $$failed

# The case file puts u_chan5's nclk pin behind 200 ps of extra wire: the slow session must see that partition's
# insertion over its limit
flat-timing-case:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_timing_run,slow,func,case,$(FLAT_CASE)); status=$$?; \
	  grep -h -E '^(PASS|FAIL) flat_timing' $(FLAT_DIR)/case.log; \
	  $(call checks_expect_fail,flat-timing-case,$(FLAT_DIR)/case.log,FAIL flat_timing: u_chan5 nclk insertion,$(notdir $(FLAT_CASE)))

# Until the top is routed: its netlist and estimated SPEF from a global-route database, for TOP_NETLIST and
# TOP_SPEF (build/checks/flat_timing/inputs/wou_top.v and .spef)
TOP_DB ?= $(FLAT_TOP_RESULTS)/5_1_grt.odb
flat-timing-inputs:
	@mkdir -p $(FLAT_DIR)/inputs
	@DB=$(TOP_DB) OUT_DIR=$(FLAT_DIR)/inputs LIB_FILES='$(call flat_libs,SS)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CHECKS_STA) $(CHECKS_ROOT)/scripts/flat_inputs.tcl \
	  > $(FLAT_DIR)/inputs/inputs.log 2>&1 || (tail -20 $(FLAT_DIR)/inputs/inputs.log; exit 1)

endif
