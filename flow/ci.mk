# Flow job of CI

CI_CORES ?= 8
CI_FLOW_LOG := $(BUILD_DIR)/flow/ci_flow.log
CI_BUILD_STEPS := synth-slice route-slice views-slice synth-top gds-top eco-top

.PHONY: ci-flow

# Run both levels from a clean build at full size, one level at a time on
# CI_CORES threads. A build step that fails stops the job; every check runs,
# and the job fails at the end if any of them failed.
ci-flow:
	rm -rf $(BUILD_DIR)/$(SLICE) $(BUILD_DIR)/$(TOP)
	@mkdir -p $(dir $(CI_FLOW_LOG)) && : > $(CI_FLOW_LOG)
	@start=$$(date +%s); failed=""; \
	for step in synth-slice route-slice views-slice check-flow-slice equiv-slice \
	  synth-top gds-top eco-top check-flow-top equiv-top; do \
	  begin=$$(date +%s); \
	  echo "ci-flow: $$step"; \
	  if $(MAKE) --no-print-directory -f flow/flow.mk $$step NUM_CORES=$(CI_CORES) BUILD_DIR=$(BUILD_DIR); then \
	    verdict=passed; \
	  else \
	    verdict=failed; failed="$$failed $$step"; \
	  fi; \
	  echo "ci-flow: $$step $$verdict in $$(( $$(date +%s) - begin )) s" | tee -a $(CI_FLOW_LOG); \
	  if [ $$verdict = failed ] && echo " $(CI_BUILD_STEPS) " | grep -q " $$step "; then break; fi; \
	done; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s in all" | tee -a $(CI_FLOW_LOG); \
	if [ -n "$$failed" ]; then echo "ci-flow: failed:$$failed" | tee -a $(CI_FLOW_LOG); exit 1; fi; \
	echo "ci-flow: every step passed" | tee -a $(CI_FLOW_LOG)
