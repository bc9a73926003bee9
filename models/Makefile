# Protocol models

MODELS := messages pipeline
OUT ?= ../build/models
THREADS ?= 2
TIME_LIMIT ?= 300
CC ?= cc
CFLAGS ?= -O2 -mcx16

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(OUT):
	mkdir -p $@

$(OUT)/%.c: %.m | $(OUT)
	@echo "model $*: translating"
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(OUT)/%: $(OUT)/%.c
	@echo "model $*: compiling"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a model, keep its log and fail unless it explored every state without error.
$(MODELS): %: $(OUT)/%
	@echo "model $*: checking (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v 'states explored in' $(OUT)/$*.log | sed -n '/error trace/,/End of the error trace/p' | grep -E 'failed|fired' | head -60; \
	grep -E 'states, .* rules fired' $(OUT)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$*.log; then \
	  echo "model $*: FAIL, see $(OUT)/$*.log"; exit 1; fi; \
	echo "model $*: PASS in $$((end - start)) s"

clean:
	rm -f $(foreach m,$(MODELS),$(OUT)/$(m) $(OUT)/$(m).c $(OUT)/$(m).log)
