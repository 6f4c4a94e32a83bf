# Murphi model checks of the context pipeline and the slot life cycle

MODEL_BUILD := $(BUILD)/model
MODELS := ctx_pipeline slot_life

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	rumur --output $@ $<

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A check that finds an error, or runs past five minutes, fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.exe
	timeout 300 $< > $@.part
	tail -n 6 $@.part
	grep -q 'No error found' $@.part
	mv $@.part $@

# Planted faults
FAULT_BUILD := $(MODEL_BUILD)/faults
FAULTS := $(filter-out ctx_latency4,$(basename $(notdir $(wildcard model/murphi/faults/*.diff))))

.PHONY: model-faults
model-faults: $(FAULTS:%=$(FAULT_BUILD)/%.log)
	@for fault in $(FAULTS); do \
	  log=$(FAULT_BUILD)/$$fault.log; \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log | tail -n 1); \
	  message=$$(grep -m 1 -E 'Assertion failed|invariant .* failed|read of undefined' $$log | sed 's/^[[:space:]]*//; s|[^ ]*/||'); \
	  printf '%-32s %8s  %s\n' $$fault $$states "$$message"; \
	done

$(FAULT_BUILD)/ctx_%.m: model/murphi/faults/ctx_%.diff model/murphi/ctx_pipeline.m
	@mkdir -p $(@D)
	patch --quiet --fuzz=0 -o $@ model/murphi/ctx_pipeline.m $<

$(FAULT_BUILD)/slot_%.m: model/murphi/faults/slot_%.diff model/murphi/slot_life.m
	@mkdir -p $(@D)
	patch --quiet --fuzz=0 -o $@ model/murphi/slot_life.m $<

# One thread, because with more the state count at the error varies from run to run
$(FAULT_BUILD)/%.c: $(FAULT_BUILD)/%.m
	rumur --threads 1 --output $@ $<

$(FAULT_BUILD)/%.exe: $(FAULT_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A fault that the verifier misses, or does not find within a minute, fails.
$(FAULT_BUILD)/%.log: $(FAULT_BUILD)/%.exe
	timeout 60 $< > $@.part || test $$? -ne 124 || { echo "$*: timed out"; exit 1; }
	grep -q 'error(s) found' $@.part || { echo "$*: no error found"; exit 1; }
	mv $@.part $@

# Latency 4, which takes about a quarter of an hour and must find no error
LATENCY4 := $(MODEL_BUILD)/latency4/ctx_latency4

.PHONY: model-latency4
model-latency4: model/murphi/faults/ctx_latency4.diff model/murphi/ctx_pipeline.m
	@mkdir -p $(dir $(LATENCY4))
	patch --quiet --fuzz=0 -o $(LATENCY4).m model/murphi/ctx_pipeline.m $<
	rumur --output $(LATENCY4).c $(LATENCY4).m
	gcc -O2 -mcx16 -o $(LATENCY4).exe $(LATENCY4).c -lpthread
	timeout 1800 $(LATENCY4).exe > $(LATENCY4).log
	tail -n 3 $(LATENCY4).log
	grep -q 'No error found' $(LATENCY4).log
