# Murphi protocol models, checked with rumur outside CI

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16
THREADS := 4
TIMEOUT := 300
BUILD   ?= $(abspath ../build/model)

MODELS := ni_messages ni_pipeline

# Each variant turns one design rule off and must fail with its message.
VARIANTS := messages_turn messages_two_credits messages_owner messages_release \
            messages_handler pipeline_hold pipeline_ready_slots pipeline_ready_entries \
            pipeline_ready_acquire

messages_turn_MODEL           := ni_messages
messages_turn_EDIT            := s/KEEP_TURN_AT_HEAD  : true/KEEP_TURN_AT_HEAD  : false/
messages_turn_EXPECT          := a store head is passed at most once

messages_two_credits_MODEL    := ni_messages
messages_two_credits_EDIT     := s/TWO_CREDIT_HEAD    : true/TWO_CREDIT_HEAD    : false/
messages_two_credits_EXPECT   := a store tail never waits for a credit

messages_owner_MODEL          := ni_messages
messages_owner_EDIT           := s/OWNER_HAS_TILE     : true/OWNER_HAS_TILE     : false/
messages_owner_EXPECT         := a thread that holds the lock owns it

messages_release_MODEL        := ni_messages
messages_release_EDIT         := s/RELEASE_WAITS      : true/RELEASE_WAITS      : false/
messages_release_EXPECT       := release granted before an earlier

messages_handler_MODEL        := ni_messages
messages_handler_EDIT         := s/HANDLER_ANSWERS_ALL: true/HANDLER_ANSWERS_ALL: false/
messages_handler_EXPECT       := every request answered

pipeline_hold_MODEL           := ni_pipeline
pipeline_hold_EDIT            := s/HOLD_REGISTER   : true/HOLD_REGISTER   : false/
pipeline_hold_EXPECT          := request sent before the thread's acquire completed

pipeline_ready_slots_MODEL    := ni_pipeline
pipeline_ready_slots_EDIT     := s/READY_SLOTS     : 2 \* STORE_FLITS + 1/READY_SLOTS     : 2 * STORE_FLITS/
pipeline_ready_slots_EXPECT   := request lost: no injection queue room

pipeline_ready_entries_MODEL  := ni_pipeline
pipeline_ready_entries_EDIT   := s/READY_ENTRIES   : 3/READY_ENTRIES   : 2/
pipeline_ready_entries_EXPECT := request lost: no free entry

pipeline_ready_acquire_MODEL  := ni_pipeline
pipeline_ready_acquire_EDIT   := s/ACQUIRE_COUNTED : true/ACQUIRE_COUNTED : false/
pipeline_ready_acquire_EXPECT := a due acquire is passed by at most two loads or stores

.PHONY: model check-rumur $(MODELS) $(VARIANTS)

model: $(MODELS) $(VARIANTS)
	@echo "model: $(words $(MODELS)) models passed, $(words $(VARIANTS)) variants failed as expected"

check-rumur:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)

# A model passes only when the verifier exits 0 within the time limit.
$(MODELS): check-rumur
	@$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$@.c $@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "cover |states, " $(BUILD)/$@.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 0 ]; then \
	  grep -A3 "error trace for" $(BUILD)/$@.log; \
	  echo "$@: FAIL (exit $$status after $$seconds s, log $(BUILD)/$@.log)"; exit 1; \
	fi; \
	echo "$@: pass in $$seconds s"

# A variant passes only when the verifier stops with the expected error.
$(VARIANTS): check-rumur
	@sed -e '$($@_EDIT)' $($@_MODEL).m > $(BUILD)/$@.m
	@! cmp -s $($@_MODEL).m $(BUILD)/$@.m || { echo "$@: edit did not apply"; exit 1; }
	@$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$($@_EXPECT)" $(BUILD)/$@.log; then \
	  echo "$@: fails as expected ($($@_EXPECT)), $$(grep -c '^Rule' $(BUILD)/$@.log) steps"; \
	else \
	  echo "$@: FAIL, expected \"$($@_EXPECT)\" (exit $$status, log $(BUILD)/$@.log)"; exit 1; \
	fi
