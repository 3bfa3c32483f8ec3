# ============================================================================
# Makefile  Blois-MRE reference model and test cases
# ============================================================================

CC      = gcc
CFLAGS  = -O2 -std=c11 -Wall -Wextra -Werror
BUILD   = ../build/model
CASES   = ../tests/cases
CHECKS  = ../tests/model

SOURCES   = mre_model.c mre_model.h
LONG      = $(CASES)/full_frame.scn
SCENARIOS = $(filter-out $(LONG),$(wildcard $(CASES)/*.scn))

.PHONY: all cases long_cases check clean

all: $(BUILD)/mre_gen $(BUILD)/mre_model_check

$(BUILD):
	mkdir -p $@

$(BUILD)/mre_gen: mre_gen.c $(SOURCES) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ mre_gen.c mre_model.c

$(BUILD)/mre_model_check: $(CHECKS)/mre_model_check.c $(SOURCES) | $(BUILD)
	$(CC) $(CFLAGS) -I. -o $@ $(CHECKS)/mre_model_check.c mre_model.c

# Every scenario is generated again, so the cases never lag the model
cases: $(BUILD)/mre_gen
	@test -n "$(SCENARIOS)" || { echo "no scenarios in $(CASES)"; exit 1; }
	@for scenario in $(SCENARIOS); do \
	    $(BUILD)/mre_gen $$scenario || exit 1; \
	done

# The long scenarios take minutes in the model, so only make longtest runs them
long_cases: $(BUILD)/mre_gen
	@for scenario in $(LONG); do \
	    $(BUILD)/mre_gen $$scenario || exit 1; \
	done

check: $(BUILD)/mre_model_check
	$(BUILD)/mre_model_check

clean:
	rm -rf $(BUILD)
