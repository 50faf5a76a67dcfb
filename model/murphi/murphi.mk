MURPHI_MODELS := credit swap pipeline
MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_LOGS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

.PHONY: model
model: $(MURPHI_LOGS)

$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	mkdir -p $(MURPHI_BUILD)
	rumur --threads 2 --output $@ $<

# never -march=native, gcc 12 miscompiles under it on some hosts
$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier): $(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits non-zero on an error or a deadlock. A model that runs
# past its five-minute budget fails too.
$(MURPHI_LOGS): $(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.verifier
	timeout 300 $< > $@.part 2>&1 || { tail -60 $@.part; rm -f $@.part; exit 1; }
	grep -q "No error found" $@.part || { tail -60 $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@
	grep "states," $@

# one verifier at a time, each uses two threads
$(wordlist 2,$(words $(MURPHI_LOGS)),$(MURPHI_LOGS)): | $(firstword $(MURPHI_LOGS))
$(lastword $(MURPHI_LOGS)): | $(word 2,$(MURPHI_LOGS))
