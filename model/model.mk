# Murphi models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering

.PHONY: model model-protocol model-pipeline model-pipeline-built model-mutants model-rumur

model: model-protocol model-pipeline model-pipeline-built

model-rumur:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Build one model's verifier and run it, failing on any error trace.
define model_run
	@echo "model: checking $(1)"
	$(MODEL_RUMUR) $(2) -o $(MODEL_DIR)/$(1).c
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; rc=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$(1).log; \
	echo "model: $(1) took $$(( $$(date +%s) - start )) s"; \
	if [ $$rc -eq 124 ]; then echo "model: $(1) exceeded $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	  grep -E "failed|violated|deadlock|rror" $(MODEL_DIR)/$(1).log | head -5; \
	  echo "model: $(1) FAILED, trace in $(MODEL_DIR)/$(1).log"; exit 1; fi
	@echo "model: $(1) passed"
endef

model-protocol: model-rumur
	$(call model_run,protocol,model/protocol.m)

model-pipeline: model-rumur
	$(call model_run,pipeline,model/pipeline.m)

model-pipeline-built: model-rumur
	$(call model_run,pipeline_built,model/pipeline_built.m)

# Check that each rule the findings added is needed, and that the checks
# catch a broken model. Each variant must report a violation.
define model_mutant
	@echo "model: variant $(1) must fail"
	@sed -e '$(3)' $(2) > $(MODEL_DIR)/$(1).m
	@cmp -s $(2) $(MODEL_DIR)/$(1).m && { echo "model: variant $(1) changed nothing"; exit 1; } || true
	@$(MODEL_RUMUR) $(MODEL_DIR)/$(1).m -o $(MODEL_DIR)/$(1).c
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@if timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; then \
	  echo "model: variant $(1) passed but must fail"; exit 1; fi
	@grep -m1 -E "failed|violated|deadlock|out-of-range" $(MODEL_DIR)/$(1).log
endef

MODEL_ONE_LINE := s/^  LINES: 2;/  LINES: 1;/

model-mutants: model-rumur
	$(call model_mutant,protocol_long_lease,model/protocol.m,$(MODEL_ONE_LINE);s/^  LEASE_LEN: 2;/  LEASE_LEN: 4;/)
	$(call model_mutant,protocol_no_writeback,model/protocol.m,$(MODEL_ONE_LINE);s/if bank\[l\].dirty then$$/if false then/)
	$(call model_mutant,protocol_acquire_expired,model/protocol.m,$(MODEL_ONE_LINE);s/& bank\[l\].state = INVALID & !Draining()/\& (bank[l].state = INVALID | !Live(bank[l].expiry)) \& !Draining()/)
	$(call model_mutant,protocol_no_release_all,model/protocol.m,$(MODEL_ONE_LINE);s/releaseAllDue & oldResponses = 0$$/false/)
	$(call model_mutant,protocol_joint_reset,model/protocol.m,$(MODEL_ONE_LINE);s/JOINT_RESET: false/JOINT_RESET: true/)
	$(call model_mutant,pipeline_no_bypass,model/pipeline.m,s/^      if bypass.valid then$$/      if false then/)
	$(call model_mutant,pipeline_no_buffer_stall,model/pipeline.m,s/STALL_ON_FULL_BUFFER: true/STALL_ON_FULL_BUFFER: false/)
	$(call model_mutant,pipeline_fill_first,model/pipeline.m,s/FILL_WAITS_FOR_VICTIM: true/FILL_WAITS_FOR_VICTIM: false/)
	$(call model_mutant,pipeline_no_reserve,model/pipeline.m,s/RESERVE_PENDING_ENTRY: true/RESERVE_PENDING_ENTRY: false/)
	$(call model_mutant,pipeline_no_match,model/pipeline.m,s/if compare.source = NEW_REQUEST & PendingFor(compare.line) then/if false then/)
	$(call model_mutant,pipeline_built_no_write_stall,model/pipeline_built.m,s/^                  \& !tagWrite.valid$$/                  \& true/)
	$(call model_mutant,pipeline_built_no_link,model/pipeline_built.m,s/^        e.hasPred := anyPred;$$/        e.hasPred := false;/)
	$(call model_mutant,pipeline_built_no_keep,model/pipeline_built.m,s/ \& !kept\[w\];$$/;/)
	$(call model_mutant,pipeline_built_no_retry,model/pipeline_built.m,s/^    retry := keptDropped;$$/    retry := false;/)
	@echo "model: every variant failed as it must"
