MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline handshake
MODEL_TIME_LIMIT := 300
MODEL_RUMUR := rumur
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11

MESSAGES_RULES := RULE_SPARE_BUFFER RULE_VICTIM_NOT_PENDING RULE_LOCKED_SET_BUFFER RULE_FAIL_KEEPS_TARGET \
  RULE_HIT_FIRST RULE_UNLOCK_WAITS_IN_PORT RULE_STASH_HELD RULE_SAME_ID_REPLAY RULE_LINE_HAZARD
PIPELINE_RULES := RULE_OVERRIDE RULE_QUEUE_COPY RULE_VICTIM_NOT_PENDING RULE_RECHECK_AT_SELECT \
  RULE_SAME_SET_GAP RULE_FILL_SLOT_GAP
HANDSHAKE_RULES := RULE_DROPPED_FLAG RULE_TAKE_WINS RULE_FIELDS_OUT_OF_RESET

# The handshake model is checked on one thread, so that its error traces are the shortest and the same in every run.
HANDSHAKE_RUMUR_FLAGS := --threads 1

# rev C's rule with no frame before ring_clk edge $(1) after ring_rst_n rises, written to $(2)
# The frame covers cannot be reached under the workaround and are taken out.
handshake_revc = sed -e 's/^  RULE_FIELDS_OUT_OF_RESET: true;/  RULE_FIELDS_OUT_OF_RESET: false;/' \
  -e 's/^  ASSUME_FIRST_FRAME_EDGE: 0;/  ASSUME_FIRST_FRAME_EDGE: $(1);/' -e '/^    cover "frame /,/;$$/d' \
  model/handshake.m > $(2) && grep -q '^  RULE_FIELDS_OUT_OF_RESET: false;' $(2) \
  && grep -q '^  ASSUME_FIRST_FRAME_EDGE: $(1);' $(2) && ! grep -q 'cover "frame ' $(2)

# rev C's rule under its workaround is checked beside the handshake model
MODEL_RUNS := $(MODEL_NAMES) handshake-revc

.PHONY: model model-counterexamples model-tools

model-tools:
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)/counterexamples

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: model/%.m | model-tools
	$(MODEL_RUMUR) --quiet $(if $(filter handshake,$*),$(HANDSHAKE_RUMUR_FLAGS)) --output $@ $<

$(MODEL_BUILD)/handshake-revc.m: model/handshake.m | model-tools
	@$(call handshake_revc,3,$@) || { rm -f $@; echo "model: $@ not made from $<" >&2; exit 1; }

$(MODEL_BUILD)/handshake-revc.c: $(MODEL_BUILD)/handshake-revc.m
	$(MODEL_RUMUR) --quiet $(HANDSHAKE_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the verifier exits 1 on an error it found; a time-out or a missing summary also fails
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	  if [ $$status -eq 124 ]; then echo "model $$name: FAIL, stopped after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL (exit $$status), see $$log"; grep -A2 'error trace for the error' $$log; exit 1; fi; \
	  echo "model $$name: pass, $$summary, $$seconds s wall"; \
	done

# Each rule switched off must give an error. The spare-buffer deadlock needs one request in flight for each
# buffer but one, so it is shown with three buffers and three requests; four buffers would need four. Rev C's rule
# with frames kept off only while ring_rst_n is low must give an error too.
model-counterexamples: | model-tools
	@for item in $(MESSAGES_RULES:%=messages:%) $(PIPELINE_RULES:%=pipeline:%) $(HANDSHAKE_RULES:%=handshake:%) \
	    handshake:REVC_FIRST_FRAME_EDGE_1; do \
	  name=$${item%%:*}; \
	  rule=$${item#*:}; \
	  base=$(MODEL_BUILD)/counterexamples/$$name.$$rule; \
	  label="model $$name without $$rule"; \
	  if [ $$rule = REVC_FIRST_FRAME_EDGE_1 ]; then \
	    label="model handshake, rev C's rule with a frame at the first ring_clk edge after ring_rst_n rises"; \
	    $(call handshake_revc,1,$$base.m) || { echo "model handshake: $$base.m not made"; exit 1; }; \
	  else \
	    sed "s/^  $$rule: true;/  $$rule: false;/" model/$$name.m > $$base.m; \
	    if [ $$rule = RULE_SPARE_BUFFER ]; then sed -i 's/^  REQUESTS: 2;/  REQUESTS: 3;/; s/^  BUFFERS: 4;/  BUFFERS: 3;/' $$base.m; fi; \
	    grep -q "^  $$rule: false;" $$base.m || { echo "model $$name: $$rule not found"; exit 1; }; \
	  fi; \
	  flags=; if [ $$name = handshake ]; then flags="$(HANDSHAKE_RUMUR_FLAGS)"; fi; \
	  $(MODEL_RUMUR) --quiet $$flags --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$base.verifier > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace for the error' $$base.log; then \
	    echo "$$label: FAIL, no counterexample (exit $$status)"; exit 1; fi; \
	  echo "$$label: counterexample, $$(grep -A2 'error trace for the error' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
