SHELL := bash
.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/flow.mk
include flow/chan.mk
include flow/top.mk
include flow/handoff.mk
include tb/bench.mk
include tools/sim.mk
include scripts/checks.mk
include model/model.mk

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: help ci ci-signoff ci-early ci-partition ci-checks lock gated-share gated-share-final gated-share-case signoff

help:
	@echo "make ci          what CI runs: sign-off of design and bench, the partition flow to placement,"
	@echo "                 equivalence, the early checks and the layout checks"
	@echo "make model       the protocol models (outside CI)"
	@echo "make bench       every bench run in Verilator"
	@echo "make signoff     every level from a clean checkout through the sign-off command"
	@echo "make handoff     the hand-off views from the sign-off runs, their manifest and its check"

# SIGN-OFF COMMAND, FUNCTION GROUP
# The two levels share the bench and run side by side; the recipe fails if either fails. Coverage
# counts from RTL freeze on.
ci-signoff: lock
	mkdir -p build
	signoff run signoff/wou_chan.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_wou_chan \
	  > build/ci_wou_chan.log 2>&1 & chan=$$!; \
	signoff run signoff/wou_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_wou_top \
	  > build/ci_wou_top.log 2>&1 & top=$$!; \
	wait $$chan; chan_status=$$?; wait $$top; top_status=$$?; \
	cat build/ci_wou_chan.log build/ci_wou_top.log; \
	test $$chan_status -eq 0 && test $$top_status -eq 0

# EARLY CHECKS OF THE CONSTRAINTS ON EVERY LEVEL
# The partition on its placed DEF, the top on its synthesized netlist with the routed partition's views
ci-early: chan-place chan-views top-synth
	signoff run signoff/wou_chan.toml -j $(SIGNOFF_JOBS) --early $(CHAN_BUILD)/placed.def --out $(SIGNOFF_OUT)/early_wou_chan \
	  > build/early_wou_chan.log 2>&1 & chan=$$!; \
	signoff run signoff/wou_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_wou_top \
	  > build/early_wou_top.log 2>&1 & top=$$!; \
	wait $$chan; chan_status=$$?; wait $$top; top_status=$$?; \
	cat build/early_wou_chan.log build/early_wou_top.log; \
	test $$chan_status -eq 0 && test $$top_status -eq 0

# PARTITION FLOW TO GLOBAL PLACEMENT, EQUIVALENCE AND LAYOUT CHECKS
ci-partition: chan-ci

# OWN CHECKS, EACH WITH ITS CASE THAT MUST FAIL
ci-checks: ci-partition top-synth
	$(MAKE) bench-case xcheck xcheck-case slvt slvt-case scan-shift scan-shift-case gated-share gated-share-case check-top-layout-case

ci: ci-signoff ci-partition ci-early ci-checks

# GATED-FLOP SHARE
GATED_SHARE_LIBS = $(CHAN_SLOW_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
gated-share: $(CHAN_BUILD)/synth/wou_chan.v $(TOP_NETLIST)
	TOP_NETLIST=$(TOP_NETLIST) CHAN_NETLIST=$(CHAN_BUILD)/synth/wou_chan.v LIBERTY='$(GATED_SHARE_LIBS)' \
	  MIN_SHARE=0.85 sta -no_init -exit scripts/gated_share.tcl

# The same share on the final netlists: the routed partition and the hand-off top
gated-share-final:
	TOP_NETLIST=$(TOP_HANDOFF)/6_final.v CHAN_NETLIST=$(CHAN_RESULTS)/6_final.v LIBERTY='$(GATED_SHARE_LIBS)' \
	  MIN_SHARE=0.85 sta -no_init -exit scripts/gated_share.tcl

# The share must fail on a top whose partitions are port shells with no flops
gated-share-case: $(CHAN_BUILD)/synth/wou_chan.v $(TOP_NETLIST)
	mkdir -p build/checks
	python3 tests/cases/gated_share_shell.py $(CHAN_BUILD)/synth/wou_chan.v build/checks/gated_share_shell.v
	if TOP_NETLIST=$(TOP_NETLIST) CHAN_NETLIST=build/checks/gated_share_shell.v LIBERTY='$(GATED_SHARE_LIBS)' \
	  MIN_SHARE=0.85 sta -no_init -exit scripts/gated_share.tcl > build/checks/gated_share_case.log 2>&1; then \
	  echo "gated share passed a design with no gated flops"; exit 1; \
	fi
	grep "GATED_SHARE FAIL" build/checks/gated_share_case.log
	echo "gated share failed on the bad input, as it must"

lock:
	signoff lock

# WHOLE SIGN-OFF
# Every level from the committed files, the sign-off command on each and the own checks on the final
# netlists. A failing step does not stop the next level, and the target fails if any step failed.
signoff:
	status=0; \
	$(MAKE) chan-final chan-views chan-image chan-equivalence-final || status=1; \
	signoff run signoff/wou_chan.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/wou_chan || status=1; \
	$(MAKE) scan-shift NETLIST=$(CHAN_RESULTS)/6_final.v || status=1; \
	$(MAKE) slvt DEF=$(CHAN_RESULTS)/6_final.def || status=1; \
	$(MAKE) top-place top-cts top-grt top-route top-final TOP_ROUTE_OVERFLOW=1 || status=1; \
	$(MAKE) top-eco-trunk top-eco-slew top-eco-hold top-eco-setup top-eco-slew-final top-eco-gds || status=1; \
	$(MAKE) scan-shift-top NETLIST=$(TOP_HANDOFF)/6_final.v gated-share-final || status=1; \
	$(MAKE) check-top-layout TOP_CHECK_DEF=$(TOP_HANDOFF)/6_final.def TOP_CHECK_LOG=$(TOP_BUILD)/check_handoff.log || status=1; \
	$(MAKE) top-image TOP_RESULTS=$(TOP_HANDOFF) || status=1; \
	signoff run signoff/wou_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/wou_top || status=1; \
	$(MAKE) top-final-report TOP_RESULTS=$(TOP_HANDOFF) TOP_REPORTS=$(TOP_HANDOFF_REPORTS) \
	  TOP_SIGNOFF_SPEF=$(abspath $(SIGNOFF_OUT))/wou_top/parasitics/SS.spef || status=1; \
	$(MAKE) flat-timing TOP_NETLIST=$(TOP_HANDOFF)/6_final.v TOP_SPEF=$(abspath $(SIGNOFF_OUT))/wou_top/parasitics/SS.spef \
	  || status=1; \
	exit $$status
