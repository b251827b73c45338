# PROTOCOL MODELS
# make model builds and runs the three Murphi models and the variants that
# must fail. The models run outside CI, each in under five minutes on 4 threads.

MODEL_SRC := $(CURDIR)/model
MODEL_BUILD := $(CURDIR)/build/model
MODEL_THREADS := 4
MODEL_CC := cc -std=gnu11 -O2 -mcx16
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection off

# sed expressions that set each constant of a list of names and values
model_set = $(if $(1),-e 's/^\(  $(word 1,$(1)):\) *[a-z0-9]*;/\1 $(word 2,$(1));/' \
  $(call model_set,$(wordlist 3,$(words $(1)),$(1))))

# name, source, rumur options, constants and values to set (or empty), text
# that the log must contain
define model_run
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(call model_set,$(4)) $(2) > $(MODEL_BUILD)/$(1).m
	cd $(MODEL_BUILD) && $(MODEL_RUMUR) $(3) -o $(1).c $(1).m
	cd $(MODEL_BUILD) && $(MODEL_CC) -o $(1) $(1).c -lpthread
	cd $(MODEL_BUILD) && { time -p ./$(1) ; } > $(1).log 2>&1 || true
	grep -q '$(5)' $(MODEL_BUILD)/$(1).log || { tail -20 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -E 'states, .* rules fired|^real' $(MODEL_BUILD)/$(1).log | sed 's/^/$(1): /'
endef

.PHONY: model model-messages model-pipeline model-stage model-variants

model: model-messages model-pipeline model-stage model-variants

model-messages:
	$(call model_run,messages,$(MODEL_SRC)/wou_messages.m,,,No error found)

model-pipeline:
	$(call model_run,pipeline,$(MODEL_SRC)/wou_pipeline.m,--symmetry-reduction off,,No error found)

# The pin model runs twice: at 2 pending AWs with two resets, and at 1 with
# three, so that both resets can be followed by a third during the reopening.
model-stage:
	$(call model_run,stage,$(MODEL_SRC)/wou_stage.m,,,No error found)
	$(call model_run,stage_falls_3,$(MODEL_SRC)/wou_stage.m,,PEND 1 FALLS 3,No error found)

# Each variant must fail with the named error.
model-variants:
	$(call model_run,messages_filter_on_park,$(MODEL_SRC)/wou_messages.m,,FILTER_ON_PARK true,liveness property .* violated)
	$(call model_run,messages_filter_off,$(MODEL_SRC)/wou_messages.m,,STALE_FILTER_OFF true,order: earlier write on another channel)
	$(call model_run,pipeline_arm_registered,$(MODEL_SRC)/wou_pipeline.m,--symmetry-reduction off,ARM_SEES_EVENTS false,every owed channel still sends a zero event)
	$(call model_run,pipeline_grant_registered,$(MODEL_SRC)/wou_pipeline.m,--symmetry-reduction off,GRANT_SEES_RELEASE false,every waiting entry has a predecessor)
	$(call model_run,pipeline_window_2,$(MODEL_SRC)/wou_pipeline.m,--symmetry-reduction off,WINDOW 2,stale window keeps a stale zero event)
	$(call model_run,stage_nrst_drops_aw,$(MODEL_SRC)/wou_stage.m,,NRST_DROPS_AW true,sequence: a number is missing)
	$(call model_run,stage_open_after_count,$(MODEL_SRC)/wou_stage.m,,OPEN_AFTER_COUNT true,before its partition has left reset)
	$(call model_run,stage_open_on_awready,$(MODEL_SRC)/wou_stage.m,,OPEN_ON_AWREADY true,liveness property .* violated)
	$(call model_run,stage_keep_okay,$(MODEL_SRC)/wou_stage.m,,KEEP_OKAY true,OKAY for a write that mrst_n lost)
	$(call model_run,stage_no_forced_slverr,$(MODEL_SRC)/wou_stage.m,,NO_FORCED_SLVERR true,OKAY for a write that mrst_n lost)
	$(call model_run,stage_null_without_beat,$(MODEL_SRC)/wou_stage.m,,NULL_WITHOUT_BEAT true,a beat of one write is taken by another)
	$(call model_run,stage_no_discard,$(MODEL_SRC)/wou_stage.m,,NO_DISCARD true,B for an AW that nrst_n withdrew)
	$(call model_run,stage_lost_early,$(MODEL_SRC)/wou_stage.m,,LOST_EARLY true,B out of AW order)
	$(call model_run,stage_ungated_forward,$(MODEL_SRC)/wou_stage.m,,UNGATED_FORWARD true,a number passes admission twice)
	$(call model_run,stage_count_probe,$(MODEL_SRC)/wou_stage.m,,COUNT_PROBE true,invariant "count: .* failed)
