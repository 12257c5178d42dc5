MODEL_BUILD := build/model
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300
MODELS := codeword decoder_loop

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log) $(MODEL_BUILD)/schedule_check.log

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a model that runs past the time limit fails and must be cut down
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) ./$< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial || { tail -n 40 $@.partial; exit 1; }
	mv $@.partial $@
	grep "states," $@

$(MODEL_BUILD)/schedule_check.log: model/murphi/schedule_check.py model/ldpc_code.py
	mkdir -p $(MODEL_BUILD)
	python3 model/murphi/schedule_check.py > $@.partial || { cat $@.partial; exit 1; }
	mv $@.partial $@
	tail -n 1 $@
