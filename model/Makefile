# ---------------------------------------------------------------------------
# Makefile: model self-tests, vector check and Murphi runs
# ---------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD   := $(ROOT)/build/model
PYTHON  ?= python3
THREADS := 2
MURPHI  := bank_messages next_read

.PHONY: all test vectors vectors-check murphi
.SECONDARY:

all: test vectors-check murphi

test:
	$(PYTHON) $(ROOT)/model/test_model.py

vectors:
	$(PYTHON) $(ROOT)/model/gen_vectors.py --out $(ROOT)/tests/cases

# the committed vectors must match what the generator writes today
vectors-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) $(ROOT)/model/gen_vectors.py --out $(BUILD)/cases
	cd $(BUILD)/cases && for file in *.hex; do cmp $$file $(ROOT)/tests/cases/$$file || exit 1; done

# ===========================================================================
# Murphi
# ===========================================================================

murphi: $(MURPHI:%=$(BUILD)/murphi/%.pass)

$(BUILD)/murphi/%.c: $(ROOT)/model/murphi/%.m
	mkdir -p $(BUILD)/murphi
	rumur --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/murphi/%.verifier: $(BUILD)/murphi/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error; a time-out over five minutes fails too.
$(BUILD)/murphi/%.pass: $(BUILD)/murphi/%.verifier
	rm -f $@
	timeout 300 $< > $(BUILD)/murphi/$*.log 2>&1 || { tail -60 $(BUILD)/murphi/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/murphi/$*.log
	grep "rules fired" $(BUILD)/murphi/$*.log | tail -1
	touch $@
