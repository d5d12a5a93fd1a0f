BUILD := $(abspath ../build/model)
MODELS := fence fail_row_rmw
THREADS := 8
TIME_LIMIT := 300

.PHONY: model $(MODELS:%=check-%)
.SECONDARY:

model: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 0 only when no invariant, assertion, cover or liveness
# property failed. A run past the time limit counts as a failure.
$(MODELS:%=check-%): check-%: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 'error trace for' $(BUILD)/$*.log | grep -v -e '^--' -e '^[[:space:]]*$$' | sed 's/^[[:space:]]*/  /'; \
	grep -E 'not hit|states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	echo "  $* finished with status $$status in $$((end - start)) s, log $(BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log
