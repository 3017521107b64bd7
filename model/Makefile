BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300

RUMUR = rumur --deadlock-detection stuck --threads $(THREADS)
CC_FLAGS = -O2 -mcx16
MODELS = messages_two_banks messages_one_bank pipeline

.PHONY: all clean
all: $(MODELS:%=$(BUILD)/%.log)

# Size variants
# Two banks take two writes and one access so that the switch fits under the time limit.
$(BUILD)/messages_two_banks.m: messages.m Makefile
	mkdir -p $(BUILD)
	sed -e 's/^  WRITE_COUNT: 3;/  WRITE_COUNT: 2;/' -e 's/^  ACCESS_COUNT: 2;/  ACCESS_COUNT: 1;/' \
	  -e 's/^  OP_COUNT: 5; /  OP_COUNT: 3; /' $< > $@

# One bank takes two accesses queued back to back and leaves the switch out.
$(BUILD)/messages_one_bank.m: messages.m Makefile
	mkdir -p $(BUILD)
	sed -e 's/^  BANK_COUNT: 2;/  BANK_COUNT: 1;/' -e 's/^  SWITCH_COUNT: 1;/  SWITCH_COUNT: 0;/' \
	  -e 's/^  WRITE_COUNT: 3;/  WRITE_COUNT: 2;/' -e 's/^  OP_COUNT: 5; /  OP_COUNT: 4; /' $< > $@

$(BUILD)/pipeline.m: pipeline.m
	mkdir -p $(BUILD)
	cp $< $@

# Verifiers
.SECONDARY:
$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) $< --output $@.c
	cc $(CC_FLAGS) -o $@ $@.c -lpthread

# A run past the limit or without a clean verdict fails.
$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $@.tmp; \
	grep -E "states, .* rules fired|run time" $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	  sed -n '/error trace for/,/^$$/p' $@.tmp | head -5; \
	  echo "$* failed (exit $$status)"; mv $@.tmp $@.failed; exit 1; \
	fi; \
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
