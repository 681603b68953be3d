# Protocol model checks

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Check one configuration of a model.
#   $(1) run name
#   $(2) model file in model/, without .m
#   $(3) constants to override, as NAME=VALUE
#   $(4) pass, or the text of the error that the run must report
#   $(5) deadlock detection mode
define model_check
$(MODEL_BUILD)/$(1).ok: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(1)"
	cp model/$(2).m $(MODEL_BUILD)/$(1).m
	$(foreach setting,$(3),sed -i 's/^  $(word 1,$(subst =, ,$(setting))) : [a-z]*;/  $(word 1,$(subst =, ,$(setting))) : $(word 2,$(subst =, ,$(setting)));/' $(MODEL_BUILD)/$(1).m && grep -q '^  $(word 1,$(subst =, ,$(setting))) : $(word 2,$(subst =, ,$(setting)));' $(MODEL_BUILD)/$(1).m &&) true
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(5) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	grep 'states, ' $(MODEL_BUILD)/$(1).log; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) did not finish in $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) FAILED, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) did not reproduce '$(4)', see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	fi
	@echo "model: $(1) $(if $(filter pass,$(4)),passed,reproduced '$(4)')"
	@touch $$@

MODEL_RUNS += $(MODEL_BUILD)/$(1).ok
endef

# Design configurations
$(eval $(call model_check,messages,messages,,pass,stuck))
$(eval $(call model_check,pipeline,pipeline,,pass,stuttering))
$(eval $(call model_check,pipeline_eco,pipeline,ECO=true,pass,stuttering))

# Counterexamples: each run drops one rule and must fail
$(eval $(call model_check,messages_no_fill_pending,messages,FILL_PENDING_PER_INDEX=false,one fill per index,stuck))
$(eval $(call model_check,messages_no_bank_hold,messages,BANK_FILL_HOLD=false,fill read a stale line,stuck))
$(eval $(call model_check,messages_no_axi_hold,messages,AXI_READ_HOLD=false,fill read a stale line,stuck))
$(eval $(call model_check,pipeline_no_ex3_bypass,pipeline,EX3_BYPASS=false,atomic read a stale value,stuttering))
$(eval $(call model_check,pipeline_no_reservation,pipeline,FULL_RESERVATION=false,replay queue overflow,stuttering))
$(eval $(call model_check,pipeline_no_hold_forward,pipeline,HOLD_FORWARD=false,atomic read a stale value,stuttering))
$(eval $(call model_check,pipeline_early_valid,pipeline,VALID_FROM_HOLD=false,atomic read a stale value,stuttering))
$(eval $(call model_check,pipeline_no_wake_in_flight,pipeline,WAKE_IN_FLIGHT=false,replay entry missed its wake,stuttering))
$(eval $(call model_check,pipeline_no_index_hold,pipeline,INDEX_HOLD=false,eviction waits too long,stuttering))
$(eval $(call model_check,pipeline_no_write_mask,pipeline,WRITE_MASK=false,atomic read a stale value,stuttering))
$(eval $(call model_check,pipeline_eco_no_release,pipeline,ECO=true ECO_RELEASE=false,eviction waits too long,stuttering))

.PHONY: model model-clean
model: $(MODEL_RUNS)
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"

model-clean:
	rm -rf $(MODEL_BUILD)
