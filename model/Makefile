MODELS  := cfg_handshake lane_align
BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300

.PHONY: all negative clean rumur-tool $(addprefix run-,$(MODELS))

all: $(addprefix run-,$(MODELS))

# RUN
# A verifier that finds an error, or runs past the limit, fails the target.
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$*.log | tail -1 | awk '{print $$1}'); \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: pass, $$states states, $$seconds s"; \
	else \
	  echo "$*: FAIL (exit $$rc after $$seconds s), see $(BUILD)/$*.log"; \
	  grep -E 'failed|violated|error' $(BUILD)/$*.log | head -3; \
	  exit 1; \
	fi

# BUILD
$(BUILD)/%: %.m | rumur-tool $(BUILD)
	rumur --quiet --threads $(THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@

rumur-tool:
	@command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

# NEGATIVE
# Each model with one design rule taken out must report the hazard that the rule prevents.
negative: | rumur-tool $(BUILD)
	@set -e; \
	check() { \
	  name=$$1; source=$$2; edit=$$3; expect=$$4; \
	  sed -e "$$edit" $$source > $(BUILD)/$$name.m; \
	  rumur --quiet --threads $(THREADS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  cc -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	  if timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: FAIL, no counterexample"; exit 1; \
	  fi; \
	  if grep -q "$$expect" $(BUILD)/$$name.log; then \
	    echo "$$name: counterexample found ($$expect)"; \
	  else \
	    echo "$$name: FAIL, wrong error"; grep -E 'failed|violated' $(BUILD)/$$name.log | head -2; exit 1; \
	  fi; \
	}; \
	check cfg_no_discard cfg_handshake.m 's/DISCARD_ON_LOW: true;/DISCARD_ON_LOW: false;/' 'acknowledge taken for another request'; \
	check cfg_no_guard cfg_handshake.m 's/CORE_GUARD: 31;/CORE_GUARD: 16;/' 'response captured while the core writes it'; \
	check lane_no_flush lane_align.m 's/RESTART_FLUSH: true;/RESTART_FLUSH: false;/' 'fill at release out of range'; \
	check lane_short_reset lane_align.m 's/RST_MIN: 8;/RST_MIN: 1;/' 'read pointer loaded from a pointer older'; \
	check lane_frame_4 lane_align.m 's/^  F: 8;/  F: 4;/; s/KMOD: 16;/KMOD: 8;/' 'lanes released on different frames'

clean:
	rm -rf $(BUILD)
