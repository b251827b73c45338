CHAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHAN_ROOT)/tools/flow.mk

CHAN_BUILD := $(shell mkdir -p $(CHAN_ROOT)/build/chan_flow && realpath $(CHAN_ROOT)/build/chan_flow)
CHAN_FLOW := $(CHAN_ROOT)/flow/wou_chan
CHAN_SDC := $(CHAN_ROOT)/constraints/wou_chan.sdc
CHAN_RTL := $(addprefix $(CHAN_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHAN_ROOT)/designs/wou_chan.json))
CHAN_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHAN_SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(CHAN_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
CHAN_FAST_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(CHAN_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))
CHAN_TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(CHAN_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
CHAN_LIB_LIST = '$(subst $(chan_space),'$(chan_comma)$(chan_space)',$(strip $(realpath $(CHAN_SLOW_LIBS))))'
chan_comma := ,
chan_empty :=
chan_space := $(chan_empty) $(chan_empty)
CHAN_LEFS := $(CHAN_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(CHAN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

CHAN_ORFS_WORK := $(CHAN_BUILD)/orfs
CHAN_RESULTS := $(CHAN_ORFS_WORK)/results/asap7/wou_chan/base
CHAN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHAN_FLOW)/config.mk \
  WORK_HOME=$(CHAN_ORFS_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=6 \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# STAGE KEYS
# A stage runs again when the content of its inputs changes, not their dates: each key file holds the
# checksums of a stage's inputs and is rewritten only when they differ.
define chan_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: chan-force
chan-force:

$(CHAN_BUILD)/keys/synth: chan-force
	$(call chan_key,$(CHAN_RTL) $(CHAN_SDC) $(TOOLS_DIR)/synth_chan.tcl,$(SYNTH_CHAN))

$(CHAN_BUILD)/keys/floorplan: $(CHAN_BUILD)/synth/wou_chan.v chan-force
	$(call chan_key,$(CHAN_BUILD)/synth/wou_chan.v $(CHAN_SDC) $(CHAN_FLOW)/config.mk $(addprefix $(CHAN_FLOW)/,scan_rules.tcl outline.tcl pins.tcl scan_swap.tcl tapcell.tcl post_tapcell.tcl pdn.tcl check_grid.tcl),$(CHAN_ORFS))

$(CHAN_BUILD)/keys/place: $(CHAN_RESULTS)/2_floorplan.odb chan-force
	$(call chan_key,$(CHAN_RESULTS)/2_floorplan.odb $(CHAN_RESULTS)/2_floorplan.sdc $(CHAN_FLOW)/config.mk $(addprefix $(CHAN_FLOW)/,scan_rules.tcl scan_stitch.tcl post_place.tcl),$(CHAN_ORFS))

$(CHAN_BUILD)/keys/checks: $(CHAN_RESULTS)/3_3_place_gp.odb chan-force
	$(call chan_key,$(CHAN_RESULTS)/3_3_place_gp.odb $(CHAN_SDC) $(CHAN_FLOW)/place_checks.tcl $(TOOLS_DIR)/pnr_strict.tcl,$(PNR_STRICT))

$(CHAN_BUILD)/keys/equivalence: $(CHAN_BUILD)/ref/wou_chan_ref.v $(CHAN_BUILD)/netlist/wou_chan_placed.v chan-force
	$(call chan_key,$(CHAN_BUILD)/ref/wou_chan_ref.v $(CHAN_BUILD)/netlist/wou_chan_placed.v $(EQUIV_JOB_CHAN),$(EQUIV_CHAN))

$(CHAN_BUILD)/keys/layout: $(CHAN_RESULTS)/3_3_place_gp.odb chan-force
	$(call chan_key,$(CHAN_BUILD)/placed.def $(CHAN_BUILD)/scan_chains.txt $(CHAN_FLOW)/config.mk $(CHAN_ROOT)/scripts/check_chan_layout.tcl,$(CHAN_LEFS))

$(CHAN_BUILD)/keys/cts: $(CHAN_RESULTS)/3_3_place_gp.odb chan-force
	$(call chan_key,$(CHAN_RESULTS)/3_3_place_gp.odb $(CHAN_SDC) $(CHAN_FLOW)/config.mk $(addprefix $(CHAN_FLOW)/,pre_cts.tcl post_cts.tcl),$(CHAN_ORFS))

$(CHAN_BUILD)/keys/grt: $(CHAN_RESULTS)/4_cts.odb chan-force
	$(call chan_key,$(CHAN_RESULTS)/4_cts.odb $(CHAN_RESULTS)/4_cts.sdc $(CHAN_FLOW)/config.mk,$(CHAN_ORFS))

$(CHAN_BUILD)/keys/route: $(CHAN_RESULTS)/5_1_grt.odb chan-force
	$(call chan_key,$(CHAN_RESULTS)/5_1_grt.odb $(CHAN_FLOW)/config.mk,$(CHAN_ORFS))

$(CHAN_BUILD)/keys/final: $(CHAN_RESULTS)/5_route.odb chan-force
	$(call chan_key,$(CHAN_RESULTS)/5_route.odb $(CHAN_RESULTS)/5_route.sdc $(CHAN_FLOW)/config.mk,$(CHAN_ORFS))

$(CHAN_BUILD)/keys/reference: chan-force
	$(call chan_key,$(CHAN_RTL),$(SYNTH_REF_CHAN))

# SYNTHESIS
$(CHAN_BUILD)/synth/wou_chan.v: $(CHAN_BUILD)/keys/synth
	rm -rf $(CHAN_BUILD)/synth && mkdir -p $(CHAN_BUILD)/synth
	cd $(CHAN_ROOT) && $(SYNTH_CHAN) $(CHAN_BUILD)/synth $(CHAN_SDC) $(CHAN_RTL) > $(CHAN_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(CHAN_BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-04|^area" $(CHAN_BUILD)/synth/synth.log
	cat $(CHAN_BUILD)/synth/counts.txt

$(CHAN_BUILD)/ref/wou_chan_ref.v: $(CHAN_BUILD)/keys/reference
	rm -rf $(CHAN_BUILD)/ref && mkdir -p $(CHAN_BUILD)/ref
	cd $(CHAN_ROOT) && $(SYNTH_REF_CHAN) -o $@ $(CHAN_RTL) > $(CHAN_BUILD)/ref/ref.log 2>&1 \
	  || { tail -20 $(CHAN_BUILD)/ref/ref.log; exit 1; }

# FLOORPLAN
$(CHAN_RESULTS)/2_floorplan.odb: $(CHAN_BUILD)/keys/floorplan
	mkdir -p $(CHAN_RESULTS)
	rm -f $(CHAN_RESULTS)/1_* $(CHAN_RESULTS)/2_*
	cp $(CHAN_BUILD)/synth/wou_chan.v $(CHAN_RESULTS)/1_2_yosys.v
	cp $(CHAN_SDC) $(CHAN_RESULTS)/1_2_yosys.sdc
	$(CHAN_ORFS) do-1_synth do-floorplan

# PLACEMENT
$(CHAN_RESULTS)/3_3_place_gp.odb: $(CHAN_BUILD)/keys/place
	rm -f $(CHAN_RESULTS)/3_*
	$(CHAN_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(CHAN_RESULTS)/3_3_place_gp.def $(CHAN_BUILD)/placed.def
	cp $(CHAN_RESULTS)/scan_chains.txt $(CHAN_BUILD)/scan_chains.txt

# CLOCK TREE
# Legal placement, both trees, then the port budgets against the built tree and repair at both corners
$(CHAN_RESULTS)/4_cts.odb: $(CHAN_BUILD)/keys/cts
	rm -f $(CHAN_RESULTS)/3_4_* $(CHAN_RESULTS)/3_5_* $(CHAN_RESULTS)/3_place.* $(CHAN_RESULTS)/4_*
	$(CHAN_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# ROUTING
# Global route is judged on its own before the detailed route starts
$(CHAN_RESULTS)/5_1_grt.odb: $(CHAN_BUILD)/keys/grt
	rm -f $(CHAN_RESULTS)/5_* $(CHAN_RESULTS)/route.guide
	$(CHAN_ORFS) do-5_1_grt

$(CHAN_RESULTS)/5_route.odb: $(CHAN_BUILD)/keys/route
	rm -f $(CHAN_RESULTS)/5_2_* $(CHAN_RESULTS)/5_3_* $(CHAN_RESULTS)/5_route.*
	$(CHAN_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
$(CHAN_RESULTS)/6_final.gds: $(CHAN_BUILD)/keys/final
	rm -f $(CHAN_RESULTS)/6_*
	$(CHAN_ORFS) do-finish do-gds

# CHECKS
# Timing at global placement in both modes; either stops at an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or a supply pin off the grid
$(CHAN_BUILD)/reports/place_checks.done: $(CHAN_BUILD)/keys/checks
	mkdir -p $(CHAN_BUILD)/reports
	for mode in func shift; do \
	  CHAN_DB=$(CHAN_RESULTS)/3_3_place_gp.odb CHAN_SDC=$(CHAN_SDC) SIGNOFF_MODE=$$mode \
	  CHAN_LIBS='$(CHAN_SLOW_LIBS)' CHAN_SETRC=$(CHAN_PLATFORM)/setRC.tcl \
	  CHAN_REPORT=$(CHAN_BUILD)/reports/place_timing_$$mode.txt \
	  PNR_SCRIPT=$(CHAN_FLOW)/place_checks.tcl $(PNR_STRICT) > $(CHAN_BUILD)/reports/place_checks_$$mode.log 2>&1 \
	  || { tail -30 $(CHAN_BUILD)/reports/place_checks_$$mode.log; exit 1; }; \
	done
	cat $(CHAN_BUILD)/reports/place_timing_func.txt
	touch $@

# EQUIVALENCE
# The placed netlist, scan swapped and stitched, against the RTL: scan_en is held at 0 and scan_out is
# taken off both sides
$(CHAN_BUILD)/netlist/wou_chan_placed.v: $(CHAN_RESULTS)/3_3_place_gp.odb
	mkdir -p $(dir $@)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(module wou_chan\s*\()([^;]*?)\);", lambda m: m.group(1) + ", ".join(p.strip() for p in m.group(2).split(",") if p.strip() != "scan_out") + ");", text, count=1); \
	  text = re.sub(r"\boutput\s+(\[7:0\]\s*)?scan_out;", r"wire \1scan_out;", text, count=1); \
	  open(sys.argv[2], "w").write(text)' $(CHAN_RESULTS)/3_3_place_gp.v $@.tmp
	mv $@.tmp $@

$(CHAN_BUILD)/equivalence.done: $(CHAN_BUILD)/keys/equivalence
	rm -rf $(CHAN_BUILD)/eq && mkdir -p $(CHAN_BUILD)/eq/in
	cp $(CHAN_BUILD)/ref/wou_chan_ref.v $(CHAN_BUILD)/ref/wou_chan_ref.v.boxes $(CHAN_BUILD)/eq/in/
	cp $(CHAN_BUILD)/netlist/wou_chan_placed.v $(CHAN_BUILD)/eq/in/
	cp -r $(CHAN_BUILD)/synth/stages $(CHAN_BUILD)/eq/in/stages
	sed "s|@LIBS@|$(CHAN_LIB_LIST)|" $(EQUIV_JOB_CHAN) > $(CHAN_BUILD)/eq/job.yaml
	cd $(CHAN_BUILD)/eq && $(EQUIV_CHAN) > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	tail -5 $(CHAN_BUILD)/eq/equivalence.log
	touch $@

# The routed netlist, in a folder of its own, under the same job: its file takes the placed one's name
$(CHAN_BUILD)/netlist/wou_chan_final.v: $(CHAN_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(module wou_chan\s*\()([^;]*?)\);", lambda m: m.group(1) + ", ".join(p.strip() for p in m.group(2).split(",") if p.strip() != "scan_out") + ");", text, count=1); \
	  text = re.sub(r"\boutput\s+(\[7:0\]\s*)?scan_out;", r"wire \1scan_out;", text, count=1); \
	  open(sys.argv[2], "w").write(text)' $(CHAN_RESULTS)/6_final.v $@.tmp
	mv $@.tmp $@

$(CHAN_BUILD)/equivalence_final.done: $(CHAN_BUILD)/ref/wou_chan_ref.v $(CHAN_BUILD)/netlist/wou_chan_final.v
	rm -rf $(CHAN_BUILD)/eq_final && mkdir -p $(CHAN_BUILD)/eq_final/in
	cp $(CHAN_BUILD)/ref/wou_chan_ref.v $(CHAN_BUILD)/ref/wou_chan_ref.v.boxes $(CHAN_BUILD)/eq_final/in/
	cp $(CHAN_BUILD)/netlist/wou_chan_final.v $(CHAN_BUILD)/eq_final/in/wou_chan_placed.v
	cp -r $(CHAN_BUILD)/synth/stages $(CHAN_BUILD)/eq_final/in/stages
	sed "s|@LIBS@|$(CHAN_LIB_LIST)|" $(EQUIV_JOB_CHAN) > $(CHAN_BUILD)/eq_final/job.yaml
	cd $(CHAN_BUILD)/eq_final && $(EQUIV_CHAN) > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	tail -5 $(CHAN_BUILD)/eq_final/equivalence.log
	touch $@

# LAYOUT TARGETS
# The placed design and the flow's settings against the floorplan and scan targets
CHAN_LAYOUT_CHECK = CHECK_DEF=$(CHAN_BUILD)/placed.def CHECK_CHAINS=$(CHAN_BUILD)/scan_chains.txt \
  CHECK_CONFIG=$(CHAN_FLOW)/config.mk CHECK_LEFS='$(CHAN_LEFS)' openroad -no_init -exit $(CHAN_ROOT)/scripts/check_chan_layout.tcl

# A miss passes only where signoff/pending lists it as chan_ITEM with its figure; a check that cannot
# read its inputs (exit 2) never passes
$(CHAN_BUILD)/reports/layout_check.done: $(CHAN_BUILD)/keys/layout
	mkdir -p $(CHAN_BUILD)/reports
	@$(CHAN_LAYOUT_CHECK) > $(CHAN_BUILD)/reports/layout_check.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|CHECK)" $(CHAN_BUILD)/reports/layout_check.log; \
	  if [ $$status -eq 1 ]; then \
	    grep -q "^FAIL: " $(CHAN_BUILD)/reports/layout_check.log || { echo "layout check: exit 1 without a miss"; exit 1; }; \
	    for item in $$(awk '/^FAIL: /{print $$2}' $(CHAN_BUILD)/reports/layout_check.log); do \
	      grep -q "^chan_$$item " $(CHAN_ROOT)/signoff/pending || { echo "layout check: $$item is not in signoff/pending"; exit 1; }; \
	      echo "layout check: $$item misses, listed in signoff/pending as chan_$$item"; \
	    done; \
	  elif [ $$status -ne 0 ]; then \
	    cat $(CHAN_BUILD)/reports/layout_check.log; exit 1; \
	  fi; \
	  for key in $$(awk '/^chan_/{print $$1}' $(CHAN_ROOT)/signoff/pending); do \
	    awk '/^FAIL: /{print "chan_" $$2}' $(CHAN_BUILD)/reports/layout_check.log | grep -qx "$$key" \
	      || { echo "layout check: $$key stands in signoff/pending, but nothing misses under it"; exit 1; }; \
	  done
	touch $@

# ABSTRACT
# The placed partition's abstract, for the top's floorplan and its early checks until the routed view exists
$(CHAN_BUILD)/abstract/wou_chan.lef: $(CHAN_RESULTS)/3_3_place_gp.odb $(CHAN_FLOW)/abstract.tcl
	mkdir -p $(dir $@)
	CHAN_DB=$(CHAN_RESULTS)/3_3_place_gp.odb CHAN_LEF=$@ $(PNR_RUN) $(CHAN_FLOW)/abstract.tcl > $(CHAN_BUILD)/abstract/abstract.log 2>&1 \
	  || { tail -20 $(CHAN_BUILD)/abstract/abstract.log; exit 1; }

# HAND-OFF VIEWS
# The routed abstract, and one timing view per corner, each written in a session of its own from the
# functional SDC without its input driving cell
CHAN_VIEWS := $(CHAN_BUILD)/views
CHAN_VIEW_LIBS_slow = $(CHAN_SLOW_LIBS)
CHAN_VIEW_LIBS_fast = $(CHAN_FAST_LIBS)
CHAN_VIEW_LIBS_typical = $(CHAN_TYPICAL_LIBS)

$(CHAN_VIEWS)/wou_chan_view.sdc: $(CHAN_SDC)
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(CHAN_VIEWS)/wou_chan_%.lib: $(CHAN_RESULTS)/6_final.gds $(CHAN_VIEWS)/wou_chan_view.sdc $(CHAN_FLOW)/views.tcl
	CHAN_DB=$(CHAN_RESULTS)/6_final.odb CHAN_SPEF=$(CHAN_RESULTS)/6_final.spef CHAN_VIEW_CORNER=$* \
	  CHAN_VIEW_LIBS='$(CHAN_VIEW_LIBS_$*)' CHAN_VIEW_SDC=$(CHAN_VIEWS)/wou_chan_view.sdc CHAN_VIEW_LIB=$@ \
	  $(PNR_RUN) $(CHAN_FLOW)/views.tcl > $(CHAN_VIEWS)/view_$*.log 2>&1 || { tail -20 $(CHAN_VIEWS)/view_$*.log; exit 1; }

$(CHAN_VIEWS)/wou_chan.lef: $(CHAN_RESULTS)/6_final.gds $(CHAN_FLOW)/abstract.tcl
	mkdir -p $(dir $@)
	CHAN_DB=$(CHAN_RESULTS)/6_final.odb CHAN_LEF=$@ $(PNR_RUN) $(CHAN_FLOW)/abstract.tcl > $(CHAN_VIEWS)/lef.log 2>&1 \
	  || { tail -20 $(CHAN_VIEWS)/lef.log; exit 1; }

$(CHAN_VIEWS)/wou_chan.gds: $(CHAN_RESULTS)/6_final.gds
	cp $< $@

# PICTURE
chan-image: $(CHAN_RESULTS)/6_final.gds
	mkdir -p $(CHAN_ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen CHAN_DEF=$(CHAN_RESULTS)/6_final.def LEF_FILES='$(CHAN_LEFS)' \
	  IMAGE=$(CHAN_ROOT)/doc/images/wou_chan_routed.png \
	  openroad -no_init -exit $(CHAN_FLOW)/image.tcl > $(CHAN_BUILD)/image.log 2>&1 || { tail -20 $(CHAN_BUILD)/image.log; exit 1; }

# TARGETS
.PHONY: chan-cts chan-grt chan-route chan-final chan-views chan-image chan-equivalence-final
chan-equivalence-final: $(CHAN_BUILD)/equivalence_final.done
chan-views: $(addprefix $(CHAN_VIEWS)/,wou_chan.lef wou_chan.gds wou_chan_slow.lib wou_chan_fast.lib wou_chan_typical.lib)
chan-cts: $(CHAN_RESULTS)/4_cts.odb
chan-grt: $(CHAN_RESULTS)/5_1_grt.odb
chan-route: $(CHAN_RESULTS)/5_route.odb
chan-final: $(CHAN_RESULTS)/6_final.gds

.PHONY: chan-abstract chan-synth chan-floorplan chan-place chan-checks chan-equivalence chan-layout-check chan-layout-check-test chan-ci
chan-synth: $(CHAN_BUILD)/synth/wou_chan.v
chan-floorplan: $(CHAN_RESULTS)/2_floorplan.odb
chan-place: $(CHAN_RESULTS)/3_3_place_gp.odb
chan-checks: $(CHAN_BUILD)/reports/place_checks.done
chan-equivalence: $(CHAN_BUILD)/equivalence.done
chan-layout-check: $(CHAN_BUILD)/reports/layout_check.done
chan-abstract: $(CHAN_BUILD)/abstract/wou_chan.lef

# The layout check must fail on a placed design with one ddr_ pin moved to the north edge
chan-layout-check-test: $(CHAN_RESULTS)/3_3_place_gp.odb
	mkdir -p $(CHAN_BUILD)/reports
	if CHECK_EDIT=$(CHAN_ROOT)/tests/cases/chan_pin_wrong_side.tcl $(CHAN_LAYOUT_CHECK) > $(CHAN_BUILD)/reports/layout_check_test.log 2>&1; then \
	  echo "layout check passed a pin on the wrong side"; exit 1; \
	fi
	grep -E "^FAIL" $(CHAN_BUILD)/reports/layout_check_test.log
	echo "layout check failed on the bad input, as it must"

chan-ci: chan-checks chan-equivalence chan-layout-check chan-layout-check-test
