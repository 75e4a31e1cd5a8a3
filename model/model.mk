# protocol models, run outside CI: make model, make model-variants

MODEL_DIR := build/model
MODEL_SOURCES := model/murphi
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck --counterexample-trace full
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_TIME_LIMIT := 300

MODELS := messages bank_pipeline

# each variant clears one mechanism and must fail
MESSAGE_VARIANTS := \
  plan_start_gate:EPOCH_CHECK,ACKS_BEFORE_START \
  no_timeout:RESEND_TIMEOUT \
  no_ack_crc:ACK_CRC \
  entry_freed_on_ack:WALK_FREES_ENTRY \
  no_version_check:WALK_VERSION_CHECK \
  no_filler:FILLER_CLOSE \
  send_behind_ack:SEND_FOLLOWS_ACK \
  no_wait_scan:WAIT_FLAG_SCAN \
  mirror_restarts_on_start:MIRROR_START_BY_EPOCH
PIPELINE_VARIANTS := \
  lookup_passes_write:LOOKUP_WAITS_FOR_WRITE \
  no_bypass:BYPASS \
  compare_lookups_too:COMPARE_WRITEBACKS_ONLY \
  dirty_cleared_in_m:DIRTY_CLEARED_IN_R \
  no_drain_priority:DRAIN_PRIORITY \
  count_buffer_only:COUNT_PENDING_WRITEBACKS \
  lookup_not_first:LOOKUP_FIRST

.PHONY: model model-variants

$(MODEL_DIR)/%.c: $(MODEL_SOURCES)/%.m
	mkdir -p $(MODEL_DIR)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  tail -n 4 $(MODEL_DIR)/$$name.log; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log || { echo "model $$name failed, see $(MODEL_DIR)/$$name.log"; exit 1; }; \
	done

model-variants:
	@mkdir -p $(MODEL_DIR)/variants
	@run_variant() { \
	  source=$$1; name=$$2; constants=$$3; \
	  cp $(MODEL_SOURCES)/$$source.m $(MODEL_DIR)/variants/$$name.m; \
	  for constant in $$(echo $$constants | tr , ' '); do \
	    sed -i "s/^  $$constant: true;/  $$constant: false;/" $(MODEL_DIR)/variants/$$name.m; \
	  done; \
	  $(MODEL_RUMUR) --output $(MODEL_DIR)/variants/$$name.c $(MODEL_DIR)/variants/$$name.m || return 1; \
	  $(MODEL_CC) -o $(MODEL_DIR)/variants/$$name $(MODEL_DIR)/variants/$$name.c -lpthread || return 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/variants/$$name > $(MODEL_DIR)/variants/$$name.log 2>&1; \
	  if grep -q "error(s) found" $(MODEL_DIR)/variants/$$name.log; then \
	    echo "$$name: $$(grep -A2 'error trace for' $(MODEL_DIR)/variants/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	    echo "  $$(grep 'states, .* rules fired' $(MODEL_DIR)/variants/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name: no counterexample"; return 1; \
	  fi; \
	}; \
	status=0; \
	for variant in $(MESSAGE_VARIANTS); do \
	  run_variant messages messages_$${variant%%:*} $${variant#*:} || status=1; \
	done; \
	for variant in $(PIPELINE_VARIANTS); do \
	  run_variant bank_pipeline pipeline_$${variant%%:*} $${variant#*:} || status=1; \
	done; \
	exit $$status
