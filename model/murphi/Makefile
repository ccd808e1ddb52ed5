# ============================================================================
# Makefile  Murphi protocol model runs
# ============================================================================

BUILD   := ../../build/murphi
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16 -pthread
THREADS := 4
LIMIT   := 300

MODELS  := messages pipeline

# ============================================================================
# Models
# ============================================================================

.PHONY: all faults clean $(MODELS:%=run-%)
.SECONDARY:

all: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A run passes only on exit status 0 with the verifier's own success line.
# A time-out, a crash or a missing line fails.
$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	@echo "model $*: running, limit $(LIMIT) s"
	@/usr/bin/time -f "wall %e s, peak memory %M KB" -o $(BUILD)/$*.time \
	  timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log || true; \
	cat $(BUILD)/$*.time; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -E "failed|deadlock|violated" $(BUILD)/$*.log | head -3; \
	  echo "model $*: FAIL, status $$status, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	grep -q "No error found." $(BUILD)/$*.log || { echo "model $*: FAIL, no result line"; exit 1; }; \
	echo "model $*: PASS"

# ============================================================================
# Fault variants
# ============================================================================

# Every line of faults.txt sets constants of a model, and the verifier must
# then stop with the expected error. A variant that passes, runs out of time
# or fails for another reason fails the target.
faults: $(MODELS:%=%.m) faults.txt | $(BUILD)
	@grep -v '^#' faults.txt | while read name model constants expect; do \
	  source=$(BUILD)/fault_$$name.m; \
	  cp $$model.m $$source; \
	  for setting in $$(echo $$constants | tr ',' ' '); do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^\(  $$constant: *\)[0-9]*;/\1$$value;/" $$source; \
	    grep -q "^  $$constant: *$$value;" $$source || { echo "fault $$name: FAIL, no constant $$constant"; exit 1; }; \
	  done; \
	  $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/fault_$$name.c $$source || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/fault_$$name.verifier $(BUILD)/fault_$$name.c || exit 1; \
	  timeout $(LIMIT) $(BUILD)/fault_$$name.verifier > $(BUILD)/fault_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "fault $$name: FAIL, status $$status, no counterexample"; exit 1; \
	  fi; \
	  grep -qF "$$expect" $(BUILD)/fault_$$name.log || { \
	    echo "fault $$name: FAIL, counterexample is not \"$$expect\""; exit 1; }; \
	  echo "fault $$name: counterexample as expected ($$expect), $$(grep -E 'states, .* rules fired' $(BUILD)/fault_$$name.log | tr -d '\t')"; \
	done

clean:
	rm -rf $(BUILD)
