MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 900
MODELS := page_protocol pipeline

.PHONY: model

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

# the verifier exits 1 on any error and timeout gives 124 past the limit
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	tail -n 4 $@
