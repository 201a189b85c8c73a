# =============================================================================
# Makefile            Reference model, job predictor and case generator
# =============================================================================

CFLAGS ?= -std=c99 -O2 -Wall -Wextra -pedantic
BUILD  ?= ../build/model/out
CASES  ?= ../tests/cases

override CFLAGS += -D_POSIX_C_SOURCE=200809L

LIBRARY  := $(BUILD)/libirec_model.a
OBJECTS  := $(addprefix $(BUILD)/,predict.o descriptor.o block.o caseio.o)
PROGRAMS := $(addprefix $(BUILD)/,irec_predict irec_run irec_cases irec_reference_range)
HEADERS  := irec_model.h caseio.h

.PHONY: all cases long check range clean
all: $(LIBRARY) $(PROGRAMS)

# -----------------------------------------------------------------------------
# Library and programs
# -----------------------------------------------------------------------------

$(BUILD)/%.o: %.c $(HEADERS)
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	$(AR) rcs $@ $^

$(BUILD)/irec_predict: $(BUILD)/predict_main.o $(LIBRARY)
	$(CC) $(CFLAGS) $^ -o $@

$(BUILD)/irec_run: $(BUILD)/run_main.o $(LIBRARY)
	$(CC) $(CFLAGS) $^ -o $@

$(BUILD)/irec_cases: $(BUILD)/cases.o $(LIBRARY)
	$(CC) $(CFLAGS) $^ -o $@

$(BUILD)/irec_reference_range: $(BUILD)/reference_range.o $(LIBRARY)
	$(CC) $(CFLAGS) $^ -o $@

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# The cases are committed, so this target is run only after a change to the
# model or the generator.
cases: $(BUILD)/irec_cases
	$< $(CASES)

# Every mode at every shape with a side of 64 takes 52,224 output beats, too
# many for the regular runs, so this case is written only on request.
long: $(BUILD)/irec_cases
	$< -l $(BUILD)

# Every committed case must still match the model. Folders without a
# descriptor file hold inputs of other checks.
check: $(BUILD)/irec_run
	@status=0; \
	for directory in $(CASES)/*/; do \
	    [ -f $$directory/desc.hex ] || continue; \
	    $(BUILD)/irec_run -c $$directory || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Reference file entries read by every mode and job shape
# -----------------------------------------------------------------------------

range: $(BUILD)/irec_reference_range
	$<

clean:
	rm -rf $(BUILD)
