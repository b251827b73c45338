TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_DIR)/build/top_flow
TOP_THREADS ?= 4
TOP_CONFIG = $(TOP_DIR)/flow/wou_top/config.mk
TOP_RESULTS = $(TOP_BUILD)/results/asap7/wou_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/wou_top/base
TOP_RTL = $(wildcard $(TOP_DIR)/rtl/*.sv)

# PARTITION ABSTRACT
# The partition flow's abstract and its slow timing view; the top is timed without the view until it exists
# The routed partition's views where they exist, the placed abstract before that
CHAN_VIEW_DIR ?= $(TOP_DIR)/build/chan_flow/views
CHAN_LEF ?= $(firstword $(wildcard $(CHAN_VIEW_DIR)/wou_chan.lef) $(TOP_DIR)/build/chan_flow/abstract/wou_chan.lef)
CHAN_LIB ?= $(CHAN_VIEW_DIR)/wou_chan_slow.lib

# FLOORPLAN
STREET_UM ?= 60
PLACED_REPAIR ?= 1

# LIBRARIES
# Slow corner, RVT first (flops and clock buffers), then LVT and SLVT, macros last
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LIB_FILES = $(foreach vt,R L SL,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/fakeram_256x128.lib
# Synthesis maps to RVT and LVT; SLVT is left to the clock trunks and to repair
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
# The flow's own list, which the ECOs keep
TOP_ECO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x128.lef $(CHAN_LEF)

include $(TOP_DIR)/tools/flow_top.mk

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) STREET_UM=$(STREET_UM) \
  CHAN_LEF=$(CHAN_LEF) CHAN_LIB=$(wildcard $(CHAN_LIB)) $(TOP_ORFS_TOOLS)

.PHONY: top-synth top-floorplan top-place top-placed-report top-image top-corner-image top-power-sources \
  check-top-layout check-top-layout-case

top-synth: $(TOP_NETLIST)

# The netlist and the constraints enter the flow as its synthesis results
top-floorplan: $(TOP_NETLIST)
	@test -f $(CHAN_LEF) || (echo "no partition abstract at $(CHAN_LEF)"; exit 1)
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_DIR)/constraints/wou_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

top-place: top-floorplan
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TOP_PLACED_REPORT)
	cat $(TOP_REPORTS)/placed_timing.txt $(TOP_REPORTS)/placed_corner.txt $(TOP_REPORTS)/placed_scan.txt

# Reports again on the placed database, without placing
top-placed-report:
	$(TOP_PLACED_REPORT)

# The routed layout where it exists, the placed one before that
TOP_IMAGE_DEF = $(firstword $(wildcard $(TOP_RESULTS)/6_final.def) $(TOP_RESULTS)/3_3_place_gp.def)
top-image:
	mkdir -p $(TOP_DIR)/doc/images
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen DEF=$(TOP_IMAGE_DEF) LEF_FILES="$(TOP_LEFS)" \
	  IMAGE=$(TOP_DIR)/doc/images/wou_top_$(if $(findstring 6_final,$(TOP_IMAGE_DEF)),routed,placed).png \
	  openroad -no_init -exit $(TOP_DIR)/flow/wou_top/image.tcl > $(TOP_REPORTS)/image.log 2>&1

# Global-route heat map of the inner corner, drawn by the open router on the placed DEF
TOP_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER, \
  $(name)=$(shell sed -n 's/^export $(name) = //p' $(TOP_CONFIG)))

top-corner-image:
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen RESULTS=$(TOP_RESULTS) WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top \
	  STREET_UM=$(STREET_UM) $(TOP_LAYERS) LEF_FILES="$(TOP_LEFS)" IMAGE=$(TOP_REPORTS)/inner_corner.png \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/corner_image.tcl \
	  > $(TOP_REPORTS)/corner_image.log 2>&1

top-power-sources:
	cp $(TOP_RESULTS)/power_sources.toml $(TOP_DIR)/flow/wou_top/power_sources.toml

# LAYOUT CHECK
TOP_CHECK = LEF_FILES="$(TOP_LEFS)" CONFIG=$(TOP_CONFIG) openroad -no_init -exit $(TOP_DIR)/scripts/check_top_layout.tcl

# The placed top by default; make signoff runs it on the hand-off layout (TOP_CHECK_DEF)
TOP_CHECK_DEF ?= $(TOP_RESULTS)/3_3_place_gp.def
TOP_CHECK_LOG ?= $(TOP_BUILD)/check.log

check-top-layout:
	DEF=$(TOP_CHECK_DEF) $(TOP_CHECK) > $(TOP_CHECK_LOG) 2>&1 \
	  || (grep -E "^(PASS|FAIL|ERROR)" $(TOP_CHECK_LOG); exit 1)
	grep -E "^(PASS|FAIL|ERROR)" $(TOP_CHECK_LOG)

# The case file moves partition 5 off its slot, turns a bank macro, puts a controller pin on the west
# edge and routes a net on M8: the check must report those misses (exit 1), not fail to read it (exit 2)
check-top-layout-case:
	@DEF=$(TOP_DIR)/tests/cases/top_layout_bad.def $(TOP_CHECK) > $(TOP_BUILD)/check_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR)" $(TOP_BUILD)/check_case.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL" $(TOP_BUILD)/check_case.log || ! grep -q "^FAIL layers" $(TOP_BUILD)/check_case.log; then \
	    echo "check_top_layout did not fail the bad layout as it must (exit $$status)"; exit 1; \
	  fi; \
	  echo "check_top_layout failed the bad layout, as it must"

# CLOCK TREE, ROUTING AND GDS
# Each stage starts from the database that the one before saved, so a stage can run again alone.
# From the clock tree on the flow repairs and reports at both corners; placement stays at the slow one.
CHAN_LIB_FAST ?= $(CHAN_VIEW_DIR)/wou_chan_fast.lib
CHAN_GDS ?= $(CHAN_VIEW_DIR)/wou_chan.gds
TOP_FAST_LIB_FILES = $(subst _SS_,_FF_,$(TOP_LIB_FILES))
TOP_LATE = $(TOP_ORFS) CORNERS="slow fast" CHAN_LIB_FAST=$(CHAN_LIB_FAST) CHAN_GDS=$(CHAN_GDS)
TOP_HOOKS = $(addprefix $(TOP_DIR)/flow/wou_top/,clocks.tcl cts_trunk.tcl post_cts.tcl hold.tcl fastroute.tcl)

# The eight partition clock ports must lie within 30 ps of one another
TOP_TRUNK_SETTINGS = PARTITIONS=8 TRUNK_SPREAD_PS=30 $(TOP_LAYERS) \
  $(foreach name,CHAN_CLOCK_INSERTION_PS CHAN_CLOCK_INSERTION_FAST_PS,$(name)=$(or $($(name)),$(shell sed -n 's/^export $(name) ?*= //p' $(TOP_CONFIG))))

.PHONY: top-cts top-grt top-route top-final top-cts-report top-grt-report top-route-report top-trunk-case

# Repair and detailed placement, after the enable registers have moved next to their gates, and without
# the taps that the tap step left under blockages
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(addprefix $(TOP_DIR)/flow/wou_top/,enables.tcl taps.tcl)
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_HOOKS) $(TOP_CONFIG)
	$(TOP_LATE) do-4_1_cts do-4_cts

top-cts: $(TOP_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory top-cts-report || echo "top-cts: the stage's report above fails"

top-cts-report:
	$(call top_stage_report,4_cts,placement)
	$(call top_trunk_report,4_cts,placement,slow)
	$(call top_trunk_report,4_cts,placement,fast)

top-grt:
	$(TOP_LATE) do-5_1_grt
	$(MAKE) --no-print-directory top-grt-report || echo "top-grt: the stage's report above fails"

top-grt-report:
	$(call top_stage_report,5_1_grt,global_routing)
	$(call top_trunk_report,5_1_grt,global_routing,slow)
	$(call top_trunk_report,5_1_grt,global_routing,fast)
	grep -h -E "overflow|Total" $(TOP_BUILD)/logs/asap7/wou_top/base/5_1_grt.log | tail -12

# Detailed routing starts only from global routes without overflow, unless TOP_ROUTE_OVERFLOW=1
top-route:
	@overflow=$$($(TOP_GRT_OVERFLOW)); \
	  if [ -n "$$overflow" ] && [ "$(TOP_ROUTE_OVERFLOW)" != 1 ]; then \
	    echo "top-route: global routing left overflow: $$overflow"; exit 1; \
	  fi
	$(TOP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory top-route-report || echo "top-route: the stage's report above fails"

top-route-report:
	$(call top_stage_report,5_route,extraction)
	$(call top_trunk_report,5_route,extraction,slow)
	$(call top_trunk_report,5_route,extraction,fast)

# The GDS is written even where the final report fails, so that the layout can be judged; the target
# still fails then
top-final:
	status=0; $(TOP_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report || status=1; \
	  $(TOP_LATE) do-gds || status=1; exit $$status
	@test -f $(CHAN_GDS) || echo "no partition GDS at $(CHAN_GDS): the partitions are empty cells in 6_final.gds"

# Reports on the final layout with the parasitics that the sign-off command extracted, where the flow's
# own extraction refuses a layout with shorts
TOP_SIGNOFF_SPEF ?= $(TOP_DIR)/build/signoff/wou_top/parasitics/SS.spef
.PHONY: top-final-report
top-final-report:
	export SPEF=$(TOP_SIGNOFF_SPEF); $(call top_stage_report,6_final,spef)
	export SPEF=$(TOP_SIGNOFF_SPEF); $(call top_trunk_report,6_final,spef,slow)
	export SPEF=$(subst SS.spef,FF.spef,$(TOP_SIGNOFF_SPEF)); $(call top_trunk_report,6_final,spef,fast)

# TRUNK ECO AND HAND-OFF LAYOUT
# The tap chains set again from the routed top's extracted arrivals, with only the nets that changed
# routed again. Its layout is the hand-off: the flow variant "eco" holds it under the final stage's names
# (6_final.odb, .def, .v, .sdc, and the ECO's own extraction in 6_final.spef), and its GDS is streamed
# and merged as the final stage's is.
TOP_HANDOFF = $(TOP_BUILD)/results/asap7/wou_top/eco
TOP_HANDOFF_REPORTS = $(TOP_BUILD)/reports/asap7/wou_top/eco
.PHONY: top-eco-trunk top-eco-slew top-eco-hold top-eco-setup top-eco-gds
top-eco-trunk: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_HANDOFF) $(TOP_HANDOFF_REPORTS) $(TOP_BUILD)/logs/asap7/wou_top/eco
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_HANDOFF)/6_final.sdc
	cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top DB=$< STREET_UM=$(STREET_UM) \
	  SDC=$(TOP_DIR)/constraints/wou_top.sdc LIB_FILES="$(TOP_LIB_FILES) $(wildcard $(CHAN_LIB))" \
	  TRUNK_DELAY_BUFFER=$(shell sed -n 's/^export TRUNK_DELAY_BUFFER = //p' $(TOP_CONFIG)) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_DRC=$(TOP_HANDOFF_REPORTS)/6_eco_drc.rpt \
	  ECO_DB=$(TOP_HANDOFF)/6_final.odb ECO_DEF=$(TOP_HANDOFF)/6_final.def ECO_NETLIST=$(TOP_HANDOFF)/6_final.v \
	  ECO_SPEF=$(TOP_HANDOFF)/6_final.spef \
	  $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/eco_trunk.tcl > $(TOP_HANDOFF_REPORTS)/eco.log 2>&1 \
	  || { tail -20 $(TOP_HANDOFF_REPORTS)/eco.log; exit 1; }
	grep "^eco_trunk:" $(TOP_HANDOFF_REPORTS)/eco.log
	$(MAKE) --no-print-directory top-eco-report TOP_RESULTS=$(TOP_HANDOFF) TOP_REPORTS=$(TOP_HANDOFF_REPORTS)

.PHONY: top-eco-report
top-eco-report:
	export SPEF=$(TOP_RESULTS)/6_final.spef; $(call top_stage_report,6_final,spef)
	export SPEF=$(TOP_RESULTS)/6_final.spef; $(call top_trunk_report,6_final,spef,slow); status=$$?; \
	  export SPEF=$(TOP_RESULTS)/6_final.spef; $(call top_trunk_report,6_final,spef,fast) && exit $$status

# Slews on the ECO's extraction: a buffer at each partition pin and a stronger cell at each top driver
# of a net over the limit, in place on the hand-off layout
# A second pass takes the few nets that the first one's new cells and routes pushed over
top-eco-slew: $(TOP_HANDOFF)/6_final.odb
	for pass in 1 2; do \
	  (cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top DB=$< STREET_UM=$(STREET_UM) \
	  SDC=$(TOP_DIR)/constraints/wou_top.sdc LIB_FILES="$(TOP_LIB_FILES) $(wildcard $(CHAN_LIB))" \
	  SLEW_BUFFER=$(shell sed -n 's/^export SLEW_BUFFER = //p' $(TOP_CONFIG)) \
	  SLEW_WIRE_BUFFER=$(shell sed -n 's/^export SLEW_WIRE_BUFFER = //p' $(TOP_CONFIG)) \
	  SLEW_WIRE_UM=$(shell sed -n 's/^export SLEW_WIRE_UM = //p' $(TOP_CONFIG)) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_DRC=$(TOP_HANDOFF_REPORTS)/6_eco_slew_drc.rpt \
	  ECO_DB=$(TOP_HANDOFF)/6_final.odb ECO_DEF=$(TOP_HANDOFF)/6_final.def ECO_NETLIST=$(TOP_HANDOFF)/6_final.v \
	  ECO_SPEF=$(TOP_HANDOFF)/6_final.spef \
	  $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/eco_slew.tcl > $(TOP_HANDOFF_REPORTS)/eco_slew_$$pass.log 2>&1) \
	  || { tail -20 $(TOP_HANDOFF_REPORTS)/eco_slew_$$pass.log; exit 1; }; \
	  grep "^eco_slew:" $(TOP_HANDOFF_REPORTS)/eco_slew_$$pass.log; \
	done
	$(MAKE) --no-print-directory top-eco-report TOP_RESULTS=$(TOP_HANDOFF) TOP_REPORTS=$(TOP_HANDOFF_REPORTS)

# Hold on the sign-off command's own extraction of the hand-off layout: its parasitics check writes the
# SPEF, and one repair round on it mends hold with delay cells, setup kept, routing only what it changed
TOP_ECO_HOLD_SPEF = $(TOP_DIR)/build/signoff/eco_hold_parasitics/parasitics
top-eco-hold: $(TOP_HANDOFF)/6_final.odb
	cd $(TOP_DIR) && signoff run signoff/wou_top.toml -j 4 --only parasitics --out build/signoff/eco_hold_parasitics \
	  > $(TOP_HANDOFF_REPORTS)/eco_hold_parasitics.log 2>&1 || { tail -20 $(TOP_HANDOFF_REPORTS)/eco_hold_parasitics.log; exit 1; }
	test -s $(TOP_ECO_HOLD_SPEF)/SS.spef && test -s $(TOP_ECO_HOLD_SPEF)/FF.spef
	cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top DB=$< STREET_UM=$(STREET_UM) \
	  SDC=$(TOP_DIR)/constraints/wou_top.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIB_FILES="$(TOP_LIB_FILES) $(wildcard $(CHAN_LIB))" FAST_LIB_FILES="$(TOP_FAST_LIB_FILES) $(wildcard $(CHAN_LIB_FAST))" \
	  SIGNOFF_SPEF_SLOW=$(TOP_ECO_HOLD_SPEF)/SS.spef SIGNOFF_SPEF_FAST=$(TOP_ECO_HOLD_SPEF)/FF.spef \
	  FABRIC_HOLD_BUFFERS="$(shell sed -n 's/^export FABRIC_HOLD_BUFFERS = //p' $(TOP_CONFIG))" \
	  ECO_HOLD_MARGIN=$(shell sed -n 's/^export ECO_HOLD_MARGIN = //p' $(TOP_CONFIG)) \
	  DONT_USE_CELLS="$(TOP_ECO_DONT_USE)" \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_DRC=$(TOP_HANDOFF_REPORTS)/6_eco_hold_drc.rpt \
	  ECO_DB=$(TOP_HANDOFF)/6_final.odb ECO_DEF=$(TOP_HANDOFF)/6_final.def ECO_NETLIST=$(TOP_HANDOFF)/6_final.v \
	  ECO_SPEF=$(TOP_HANDOFF)/6_final.spef \
	  $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/eco_hold.tcl > $(TOP_HANDOFF_REPORTS)/eco_hold.log 2>&1 \
	  || { tail -20 $(TOP_HANDOFF_REPORTS)/eco_hold.log; exit 1; }
	grep -A2 "^eco_hold:" $(TOP_HANDOFF_REPORTS)/eco_hold.log
	$(MAKE) --no-print-directory top-eco-report TOP_RESULTS=$(TOP_HANDOFF) TOP_REPORTS=$(TOP_HANDOFF_REPORTS)

# Setup that the hold ECO's cells took, won back by threshold swaps and sizes on the flow's extraction, hold
# kept, routing only the nets of resized cells
top-eco-setup: $(TOP_HANDOFF)/6_final.odb
	cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top DB=$< STREET_UM=$(STREET_UM) \
	  SDC=$(TOP_DIR)/constraints/wou_top.sdc SPEF=$(TOP_HANDOFF)/6_final.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_DRC=$(TOP_HANDOFF_REPORTS)/6_eco_setup_drc.rpt \
	  ECO_SPEF=$(TOP_HANDOFF)/6_final.spef \
	  SLOW_LIB_FILES="$(TOP_LIB_FILES) $(wildcard $(CHAN_LIB))" FAST_LIB_FILES="$(TOP_FAST_LIB_FILES) $(wildcard $(CHAN_LIB_FAST))" \
	  ECO_SETUP_MARGIN=$(shell sed -n 's/^export ECO_SETUP_MARGIN = //p' $(TOP_CONFIG)) \
	  ECO_SETUP_HOLD_MARGIN=$(shell sed -n 's/^export ECO_SETUP_HOLD_MARGIN = //p' $(TOP_CONFIG)) \
	  ECO_UNHOLD_MARGIN=$(shell sed -n 's/^export ECO_UNHOLD_MARGIN = //p' $(TOP_CONFIG)) \
	  ECO_DB=$(TOP_HANDOFF)/6_final.odb ECO_DEF=$(TOP_HANDOFF)/6_final.def ECO_NETLIST=$(TOP_HANDOFF)/6_final.v \
	  $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/eco_setup.tcl > $(TOP_HANDOFF_REPORTS)/eco_setup.log 2>&1 \
	  || { tail -20 $(TOP_HANDOFF_REPORTS)/eco_setup.log; exit 1; }
	grep -A2 "^eco_setup:" $(TOP_HANDOFF_REPORTS)/eco_setup.log
	$(MAKE) --no-print-directory top-eco-report TOP_RESULTS=$(TOP_HANDOFF) TOP_REPORTS=$(TOP_HANDOFF_REPORTS)

# Slews on the sign-off command's own extraction of the hand-off layout, which reads higher than the flow's
# on nets of several loads: its electrical check lists the pins over the limit, and the slew ECO mends their
# nets, wires over SLEW_FINAL_WIRE_UM by buffers along them. TOP_ECO_SLEW_REPORTS, given on the command line,
# names slew reports of an earlier check of the same layout in place of a new one.
TOP_ECO_SLEW_CHECK = $(TOP_DIR)/build/signoff/eco_slew_electrical
TOP_ECO_SLEW_REPORTS ?=
.PHONY: top-eco-slew-final
top-eco-slew-final: $(TOP_HANDOFF)/6_final.odb
	if [ -z "$(TOP_ECO_SLEW_REPORTS)" ]; then \
	  cd $(TOP_DIR) && signoff run signoff/wou_top.toml -j 8 --only electrical --out build/signoff/eco_slew_electrical \
	    > $(TOP_HANDOFF_REPORTS)/eco_slew_electrical.log 2>&1; \
	  tail -3 $(TOP_HANDOFF_REPORTS)/eco_slew_electrical.log; \
	fi
	reports="$(or $(TOP_ECO_SLEW_REPORTS),$$(ls $(TOP_ECO_SLEW_CHECK)/timing/*/*/max_slew.rpt))"; \
	  for report in $(TOP_ECO_SLEW_CHECK)/timing/func/SS/max_slew.rpt $$reports; do \
	    test -s $$report || { echo "no slew report $$report"; exit 1; }; \
	  done; \
	  cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top DB=$< STREET_UM=$(STREET_UM) \
	  SDC=$(TOP_DIR)/constraints/wou_top.sdc LIB_FILES="$(TOP_LIB_FILES) $(wildcard $(CHAN_LIB))" \
	  SLEW_REPORTS="$$reports" \
	  SLEW_BUFFER=$(shell sed -n 's/^export SLEW_BUFFER = //p' $(TOP_CONFIG)) \
	  SLEW_WIRE_BUFFER=$(shell sed -n 's/^export SLEW_WIRE_BUFFER = //p' $(TOP_CONFIG)) \
	  SLEW_WIRE_UM=$(shell sed -n 's/^export SLEW_FINAL_WIRE_UM = //p' $(TOP_CONFIG)) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_DRC=$(TOP_HANDOFF_REPORTS)/6_eco_slew_final_drc.rpt \
	  ECO_DB=$(TOP_HANDOFF)/6_final.odb ECO_DEF=$(TOP_HANDOFF)/6_final.def ECO_NETLIST=$(TOP_HANDOFF)/6_final.v \
	  ECO_SPEF=$(TOP_HANDOFF)/6_final.spef \
	  $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_DIR)/flow/wou_top/eco_slew.tcl > $(TOP_HANDOFF_REPORTS)/eco_slew_final.log 2>&1 \
	  || { tail -20 $(TOP_HANDOFF_REPORTS)/eco_slew_final.log; exit 1; }
	grep "^eco_slew:" $(TOP_HANDOFF_REPORTS)/eco_slew_final.log
	$(MAKE) --no-print-directory top-eco-report TOP_RESULTS=$(TOP_HANDOFF) TOP_REPORTS=$(TOP_HANDOFF_REPORTS)

top-eco-gds: $(TOP_HANDOFF)/6_final.def
	$(TOP_LATE) FLOW_VARIANT=eco do-gds

# NOTCH CHECK
# The case adds a wire inside the notch to the hand-off layout: the route stage's check must find it
.PHONY: top-notch-case
top-notch-case:
	cd $(TOP_BUILD) && WOU_TOP_DIR=$(TOP_DIR)/flow/wou_top DB=$(TOP_HANDOFF)/6_final.odb STREET_UM=$(STREET_UM) \
	  $(TOP_PNR) -no_init -exit $(TOP_DIR)/tests/cases/notch_wire.tcl > $(TOP_HANDOFF_REPORTS)/notch_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) notch" $(TOP_HANDOFF_REPORTS)/notch_case.log || tail -5 $(TOP_HANDOFF_REPORTS)/notch_case.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS notch case" $(TOP_HANDOFF_REPORTS)/notch_case.log

# TRUNK CHECK
# The cases move the tap buffer of u_chan5's gate two partition pitches west, and cut u_chan2's mclk port off
# its gate: the check must fail on each (exit 1 with its FAIL line), not pass or fail to run
TRUNK_CASES = trunk_tap_moved:spread trunk_port_missing:no.mclk.arrives

top-trunk-case:
	@for entry in $(TRUNK_CASES); do \
	  case=$${entry%%:*}; expect=$$(echo $${entry#*:} | tr . ' '); \
	  $(call top_trunk_report,4_cts,placement,slow,$(TOP_DIR)/tests/cases/$$case.tcl,$$case); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL trunk: .*$$expect" $(TOP_REPORTS)/4_cts_trunk_slow_$$case.txt; then \
	    echo "PASS top-trunk-case: the trunk check fails on $$case, as it must"; \
	  else \
	    echo "FAIL top-trunk-case: the trunk check did not fail on $$case (status $$status)"; exit 1; \
	  fi; \
	done
