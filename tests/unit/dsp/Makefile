# Signal processing unit testbenches

BENCHES := midamble_estimator detector remodulator
SIZES   := 4 3 2
HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT     := $(HERE)/../../../build/dsp/unit
SEED    := 1

VERILATOR_FLAGS := --binary --timing -j 4 --x-assign unique --x-initial unique

.PHONY: all bad
.SECONDARY:

# Run every testbench at CELLS = 4, 3 and 2
all: $(foreach size,$(SIZES),$(foreach bench,$(BENCHES),run-$(bench)-$(size)))

# Run every testbench once with +bad_input
bad: $(foreach bench,$(BENCHES),bad-$(bench))

# Build one testbench at one size
$(OUT)/%/tb: $(HERE)/*.sv $(HERE)/*.f $(HERE)/../../../rtl/*.sv $(HERE)/../../../model/*
	@mkdir -p $(OUT)/$*
	verilator $(VERILATOR_FLAGS) -GCELLS=$(lastword $(subst -, ,$*)) \
	    -F $(HERE)/$(firstword $(subst -, ,$*)).f --top-module $(firstword $(subst -, ,$*))_tb \
	    -Mdir $(OUT)/$* -o tb > $(OUT)/$*/build.log

run-%: $(OUT)/%/tb
	$(OUT)/$*/tb +verilator+seed+$(SEED) +verilator+rand+reset+2

# A run with a corrupted input must end in FAIL
bad-%: $(OUT)/%-4/tb
	@if $(OUT)/$*-4/tb +verilator+seed+$(SEED) +bad_input > $(OUT)/$*-4/bad.log 2>&1; then \
	    echo "$*: passed with a bad input"; exit 1; \
	fi
	@grep -E '^ERROR' $(OUT)/$*-4/bad.log | head -3
	@grep -q '^FAIL' $(OUT)/$*-4/bad.log || { echo "$*: ended without a FAIL line"; exit 1; }
	@echo "$*: failed on the bad input, as it must"
