# Lane-change model check

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4

# One thread gives the shortest counterexample, and the same one every run.
MODEL_TRACE_THREADS := 1
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-weak

# Build one verifier: name, source model, constant settings (NAME=value), threads
define model_verifier
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$(2).m
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $$@; \
	  grep -q "^  $$$$name: $$$$value;" $$@ || { echo "model: no constant $$$$name in $(2).m"; exit 1; }; \
	done

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	rumur --quiet --threads $(4) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef

# Run a verifier that must find no error
define model_pass
model: model-$(1)
.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	@echo "model: $(1) running"
	@start=$$$$(date +%s); \
	if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "model: $(1) pass, $$$$(grep -o '[0-9]* states' $(MODEL_BUILD)/$(1).log | tail -1) in $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  grep -E 'failed|not hit|error' $(MODEL_BUILD)/$(1).log | head -5; \
	  echo "model: $(1) FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

# Run a verifier of a weakened sequence that must fail with the given message
define model_fail
model-weak: model-$(1)
.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	@echo "model: $(1) running, expected to fail"
	@if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "model: $(1) found no error, but must fail"; exit 1; \
	elif grep -q "failed: .*$(2)" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) fails as expected: $(2)"; \
	else \
	  grep -E 'failed|not hit|error' $(MODEL_BUILD)/$(1).log | head -5; \
	  echo "model: $(1) failed for another reason, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

# Specified sequence
$(eval $(call model_verifier,lane_msgs,lane_msgs,,$(MODEL_THREADS)))
$(eval $(call model_verifier,port_pipeline,port_pipeline,,$(MODEL_THREADS)))
$(eval $(call model_verifier,port_pipeline_depth8,port_pipeline,DEPTH=8 CHANGE_REPORTS_MAX=8,$(MODEL_THREADS)))
$(eval $(call model_pass,lane_msgs))
$(eval $(call model_pass,port_pipeline))
$(eval $(call model_pass,port_pipeline_depth8))

# Weakened sequences and the reset start as written
$(eval $(call model_verifier,lane_msgs_switch_at_m1,lane_msgs,SEQUENCE=1,$(MODEL_TRACE_THREADS)))
$(eval $(call model_verifier,lane_msgs_no_credit_wait,lane_msgs,SEQUENCE=2,$(MODEL_TRACE_THREADS)))
$(eval $(call model_verifier,lane_msgs_reset_as_written,lane_msgs,RESET_AS_WRITTEN=1,$(MODEL_TRACE_THREADS)))
$(eval $(call model_verifier,port_pipeline_switch_at_m1,port_pipeline,SEQUENCE=1,$(MODEL_TRACE_THREADS)))
$(eval $(call model_verifier,port_pipeline_depth8_no_credit_wait,port_pipeline,DEPTH=8 CHANGE_REPORTS_MAX=8 SEQUENCE=2,$(MODEL_TRACE_THREADS)))
$(eval $(call model_fail,lane_msgs_switch_at_m1,beat to a slot that carries no lane))
$(eval $(call model_fail,lane_msgs_no_credit_wait,old-map beat after the marker that starts the new map))
$(eval $(call model_fail,lane_msgs_reset_as_written,beat to a slot that carries no lane))
$(eval $(call model_fail,port_pipeline_switch_at_m1,beat to a slot that carries no lane))
$(eval $(call model_fail,port_pipeline_depth8_no_credit_wait,old-map beat after the marker that starts the new map))
