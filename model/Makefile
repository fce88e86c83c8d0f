BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16

# RUNS
# A run with an expected message must end in exactly that counterexample.
# Those runs search on one thread, so that they print the same shortest trace
# every time.
contexts.model :=
contexts.expect :=

contexts-results-outlive-reset.threads := 1
contexts-results-outlive-reset.model := contexts
contexts-results-outlive-reset.set := RESET_DROPS_RESULTS=false
contexts-results-outlive-reset.expect := context bank holds its own packet's result

contexts-waiting-ages-out.threads := 1
contexts-waiting-ages-out.model := contexts
contexts-waiting-ages-out.set := AGE_WAITING=true
contexts-waiting-ages-out.expect := context bank holds its own packet's result

contexts-no-tag-check.threads := 1
contexts-no-tag-check.model := contexts
contexts-no-tag-check.set := TAG_CHECK=false
contexts-no-tag-check.expect := result of another packet returned

reservation.model :=
reservation.expect :=

reservation-park-check.model := reservation
reservation-park-check.set := PARK_CHECK=true
reservation-park-check.expect :=

reservation-old-room-rule.threads := 1
reservation-old-room-rule.model := reservation
reservation-old-room-rule.set := OLD_ROOM_RULE=true BROKEN_KEYS=false
reservation-old-room-rule.expect := tile queue overflow

reservation-no-filler.threads := 1
reservation-no-filler.model := reservation
reservation-no-filler.set := FILL_BROKEN=false
reservation-no-filler.expect := tile: second beat missing

RUNS := contexts contexts-results-outlive-reset contexts-waiting-ages-out contexts-no-tag-check \
        reservation reservation-park-check reservation-old-room-rule reservation-no-filler

.PHONY: model clean
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

model: $(RUNS:%=$(BUILD)/%.done)

$(BUILD):
	mkdir -p $@

# MODEL WITH ITS CONSTANTS
$(BUILD)/%.m: $$(or $$($$*.model),$$*).m Makefile | $(BUILD)
	cp $< $@.tmp
	for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [a-z]*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$*: no constant $$name in $<"; exit 1; }; \
	done
	mv $@.tmp $@

# VERIFIER
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(or $($*.threads),$(THREADS)) --pack-state off --deadlock-detection stuttering \
	  --counterexample-trace full --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# SEARCH
# Only a finished search counts: a time-out, a crash or a missing summary
# fails, and so does a variant that ends in any other error.
$(BUILD)/%.done: $(BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	explored=$$(grep -A2 "State Space Explored" $(BUILD)/$*.log | grep -o "[0-9]* states, [0-9]* rules fired in [0-9]*s"); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, no result within $(TIME_LIMIT) s"; exit 1; \
	elif [ -z "$$explored" ]; then \
	  echo "$*: FAIL, search did not finish (exit $$status), see $(BUILD)/$*.log"; exit 1; \
	elif [ -z "$($*.expect)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "$*: pass, $$explored"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -A2 "error trace for" $(BUILD)/$*.log | grep -qF "$($*.expect)"; then \
	    echo "$*: FAIL, expected counterexample not found, see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "$*: counterexample as expected, trace in $(BUILD)/$*.log"; \
	fi
	@touch $@

clean:
	rm -rf $(BUILD)
