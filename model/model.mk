# protocol models, run outside CI: make model, make model-variants

MODEL_DIR := build/model
MODEL_SOURCES := model/murphi
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck --counterexample-trace full
# on one thread the search runs breadth first in a fixed order, so each
# message variant gives its shortest trace every time
MODEL_TRACE_RUMUR := rumur --threads 1 --deadlock-detection stuck --counterexample-trace full
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_TIME_LIMIT := 300

# runs as NAME:SOURCE:CONSTANT=VALUE,...; the message model's faults are split
# between four runs so that each stays within the time limit
MODEL_RUNS := \
  messages:messages:MIRROR_RESTARTS=0,EPOCH_RETURNS=0 \
  messages_restart:messages:CORE_RESETS=1,EPOCH_RETURNS=0,EPOCH_TIMEOUTS=0,EPOCHS=5 \
  messages_lock:messages:CORE_RESETS=0,LINK_RESETS=0,EPOCH_RETURNS=0,LINK_ACKS=2,EPOCHS=4 \
  messages_alias:messages:CORE_RESETS=1,MIRROR_RESTARTS=0,EPOCHS=5 \
  bank_pipeline:bank_pipeline:

# variants as NAME:RUN:CONSTANT,...; each clears mechanisms of a run and must fail,
# and a CONSTANT=VALUE entry changes a size or fault count of that run
MODEL_VARIANTS := \
  messages_plan_start_gate:messages:EPOCH_CHECK \
  messages_no_timeout:messages:RESEND_TIMEOUT \
  messages_no_ack_crc:messages:ACK_CRC \
  messages_entry_freed_on_ack:messages:WALK_FREES_ENTRY \
  messages_no_version_check:messages:WALK_VERSION_CHECK \
  messages_no_filler:messages:FILLER_CLOSE \
  messages_send_behind_ack:messages:SEND_FOLLOWS_ACK \
  messages_no_wait_scan:messages:WAIT_FLAG_SCAN,CORE_RESETS=0,LINK_RESETS=0 \
  messages_mirror_restarts_on_start:messages:MIRROR_START_BY_EPOCH,START_SENT_ONCE \
  messages_release_3_1_link_restart:messages_restart:RESUME_ON_NAK_ZERO \
  messages_release_3_1_epoch_alias:messages_alias:START_GATE,START_SENT_ONCE \
  messages_no_resume:messages_restart:RESUME_BIT \
  messages_resume_after_core_reset:messages_alias:RESUME_AFTER_START_ACK \
  messages_release_4_0_start_copy:messages_lock:START_SENT_ONCE \
  pipeline_lookup_passes_write:bank_pipeline:LOOKUP_WAITS_FOR_WRITE \
  pipeline_no_bypass:bank_pipeline:BYPASS \
  pipeline_compare_lookups_too:bank_pipeline:COMPARE_WRITEBACKS_ONLY \
  pipeline_dirty_cleared_in_m:bank_pipeline:DIRTY_CLEARED_IN_R \
  pipeline_no_drain_priority:bank_pipeline:DRAIN_PRIORITY \
  pipeline_count_buffer_only:bank_pipeline:COUNT_PENDING_WRITEBACKS \
  pipeline_lookup_not_first:bank_pipeline:LOOKUP_FIRST

# copy SOURCE to TARGET with each CONSTANT=VALUE of SETTINGS set; a missing constant fails
model_setup = \
  setup() { \
    rumur_command=$${4:-$(MODEL_RUMUR)}; \
    cp $(MODEL_SOURCES)/$$1.m $$2 || return 1; \
    for setting in $$(echo $$3 | tr , ' '); do \
      grep -q "^  $${setting%%=*}: " $$2 || { echo "$$1 has no constant $${setting%%=*}"; return 1; }; \
      sed -i "s/^  $${setting%%=*}: [^;]*;/  $${setting%%=*}: $${setting\#*=};/" $$2; \
    done; \
    $$rumur_command --output $${2%.m}.c $$2 > /dev/null || return 1; \
    $(MODEL_CC) -o $${2%.m} $${2%.m}.c -lpthread; \
  }

.PHONY: model model-variants

model:
	@mkdir -p $(MODEL_DIR)
	@$(model_setup); \
	status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; \
	  echo "model $$name"; \
	  setup $${rest%%:*} $(MODEL_DIR)/$$name.m $${rest#*:} || { status=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  grep -E "No error found|error\(s\) found|states, .* rules fired" $(MODEL_DIR)/$$name.log | grep -v "thread" | sed 's/^[[:space:]]*/  /'; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log || { echo "model $$name failed, see $(MODEL_DIR)/$$name.log"; status=1; }; \
	done; \
	exit $$status

model-variants:
	@mkdir -p $(MODEL_DIR)/variants
	@$(model_setup); \
	status=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; run=$${rest%%:*}; \
	  clears=$$(echo $${rest#*:} | tr , '\n' | sed '/=/!s/$$/=false/' | paste -sd, -); \
	  run_spec=$$(echo "$(MODEL_RUNS)" | tr ' ' '\n' | grep "^$$run:"); \
	  run_rest=$${run_spec#*:}; \
	  target=$(MODEL_DIR)/variants/$$name; \
	  rumur_command="$(MODEL_RUMUR)"; \
	  case $$run in messages*) rumur_command="$(MODEL_TRACE_RUMUR)";; esac; \
	  setup $${run_rest%%:*} $$target.m $${run_rest#*:},$$clears "$$rumur_command" || { status=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $$target > $$target.log 2>&1; \
	  if grep -q "error(s) found" $$target.log; then \
	    echo "$$name: $$(grep -A2 'error trace for' $$target.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	    echo "  $$(grep 'states, .* rules fired' $$target.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name: no counterexample"; status=1; \
	  fi; \
	done; \
	exit $$status
