# PROTOCOL MODELS
# make model builds and runs both Murphi models and the variants that must
# fail. The models run outside CI, each in under five minutes on 4 threads.

MODEL_SRC := $(CURDIR)/model
MODEL_BUILD := $(CURDIR)/build/model
MODEL_THREADS := 4
MODEL_CC := cc -std=gnu11 -O2 -mcx16
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection off

# name, source, rumur options, constant and value to set (or empty), text
# that the log must contain
define model_run
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(if $(4),-e 's/^\(  $(word 1,$(4)):\) *[a-z0-9]*;/\1 $(word 2,$(4));/') \
	  $(2) > $(MODEL_BUILD)/$(1).m
	cd $(MODEL_BUILD) && $(MODEL_RUMUR) $(3) -o $(1).c $(1).m
	cd $(MODEL_BUILD) && $(MODEL_CC) -o $(1) $(1).c -lpthread
	cd $(MODEL_BUILD) && { time -p ./$(1) ; } > $(1).log 2>&1 || true
	grep -q '$(5)' $(MODEL_BUILD)/$(1).log || { tail -20 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -E 'states, .* rules fired|^real' $(MODEL_BUILD)/$(1).log | sed 's/^/$(1): /'
endef

.PHONY: model model-messages model-pipeline model-variants

model: model-messages model-pipeline model-variants

model-messages:
	$(call model_run,messages,$(MODEL_SRC)/wou_messages.m,,,No error found)

model-pipeline:
	$(call model_run,pipeline,$(MODEL_SRC)/wou_pipeline.m,--symmetry-reduction off,,No error found)

# Each variant must fail with the named error.
model-variants:
	$(call model_run,messages_filter_on_park,$(MODEL_SRC)/wou_messages.m,,FILTER_ON_PARK true,liveness property .* violated)
	$(call model_run,messages_filter_off,$(MODEL_SRC)/wou_messages.m,,STALE_FILTER_OFF true,order: earlier write on another channel)
	$(call model_run,pipeline_arm_registered,$(MODEL_SRC)/wou_pipeline.m,--symmetry-reduction off,ARM_SEES_EVENTS false,every owed channel still sends a zero event)
	$(call model_run,pipeline_grant_registered,$(MODEL_SRC)/wou_pipeline.m,--symmetry-reduction off,GRANT_SEES_RELEASE false,every waiting entry has a predecessor)
	$(call model_run,pipeline_window_2,$(MODEL_SRC)/wou_pipeline.m,--symmetry-reduction off,WINDOW 2,stale window keeps a stale zero event)
