# Murphi models of the ordering protocol, checked with rumur

BUILD := ../build/model
CASES := ../tests/cases/model
THREADS := 4
TIMEOUT := 300
DEEP_TIMEOUT := 900
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread

MODELS := umq_messages umq_pipeline
PATCHES := $(wildcard $(CASES)/*.patch)
CASE_NAMES := $(PATCHES:$(CASES)/%.patch=%)
DEEP_NAMES := three_messages three_requests one_slot

.PHONY: all failures deep clean $(MODELS:%=run-%) $(CASE_NAMES:%=case-%) $(DEEP_NAMES:%=deep-%)

all: $(MODELS:%=run-%)

# Verifiers are generated for a fixed thread count, so state counts repeat
$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A model passes only when its verifier exits cleanly within the time-out
# and reports no error. A crash, a time-out or a missing summary fails.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "model $*"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(BUILD)/$*.log | head -3; \
	  echo "model $* failed (exit $$status), see $(BUILD)/$*.log"; exit 1; \
	fi
	@grep "states, .* rules fired" $(BUILD)/$*.log | tail -1

# Broken variants. Each patch names its model and the error that the
# patched model must report. Any other outcome fails the target.
failures: $(CASE_NAMES:%=case-%)

$(CASE_NAMES:%=case-%): case-%: $(CASES)/%.patch $(MODELS:%=%.m)
	@mkdir -p $(BUILD)/cases
	@model=$$(sed -n 's/^Model: //p' $<); expect=$$(sed -n 's/^Expect: //p' $<); \
	test -n "$$model" -a -n "$$expect" || { echo "$< has no Model or Expect line"; exit 1; }; \
	cp $$model.m $(BUILD)/cases/$*.m && patch -s $(BUILD)/cases/$*.m $< || exit 1; \
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/cases/$*.c $(BUILD)/cases/$*.m || exit 1; \
	$(CC) $(CFLAGS) -o $(BUILD)/cases/$* $(BUILD)/cases/$*.c || exit 1; \
	status=0; timeout $(TIMEOUT) $(BUILD)/cases/$* > $(BUILD)/cases/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF "$$expect" $(BUILD)/cases/$*.log; then \
	  echo "case $* did not fail with \"$$expect\" (exit $$status)"; exit 1; \
	fi; \
	echo "case $* fails as expected: $$expect"

# Longer runs of the pipeline model outside the default target, safety
# only. Three live messages, three requests so that every issue slot can
# fill, and three live messages with one issue slot so that requests wait
# in the queue while their ring is squeezed.
deep: $(DEEP_NAMES:%=deep-%)

$(BUILD)/deep/three_messages.m: umq_pipeline.m
	@mkdir -p $(BUILD)/deep
	sed -e 's/^  MESSAGE_COUNT : 2;/  MESSAGE_COUNT : 3;/' -e '/^liveness/,$$d' $< > $@
	grep -q "^  MESSAGE_COUNT : 3;" $@

$(BUILD)/deep/three_requests.m: umq_pipeline.m
	@mkdir -p $(BUILD)/deep
	sed -e 's/^  REQUEST_COUNT : 2;/  REQUEST_COUNT : 3;/' -e '/^liveness/,$$d' $< > $@
	grep -q "^  REQUEST_COUNT : 3;" $@

$(BUILD)/deep/one_slot.m: umq_pipeline.m
	@mkdir -p $(BUILD)/deep
	sed -e 's/^  MESSAGE_COUNT : 2;/  MESSAGE_COUNT : 3;/' -e 's/^  ISSUE_SLOTS : 3;/  ISSUE_SLOTS : 1;/' -e '/^liveness/,$$d' $< > $@
	grep -q "^  MESSAGE_COUNT : 3;" $@ && grep -q "^  ISSUE_SLOTS : 1;" $@

$(DEEP_NAMES:%=deep-%): deep-%: $(BUILD)/deep/%.m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/deep/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/deep/$* $(BUILD)/deep/$*.c
	@status=0; timeout $(DEEP_TIMEOUT) $(BUILD)/deep/$* > $(BUILD)/deep/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/deep/$*.log; then \
	  grep -A2 "error trace for" $(BUILD)/deep/$*.log | head -3; \
	  echo "deep run $* failed (exit $$status), see $(BUILD)/deep/$*.log"; exit 1; \
	fi
	@grep "states, .* rules fired" $(BUILD)/deep/$*.log | tail -1

clean:
	rm -rf $(BUILD)
