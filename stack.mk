# Two copies stacked in a column

STACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
STACK_COMMAND = $(STACK_PYTHON) scripts/check_stack.py
STACK_BUILD = $(CHECK_BUILD)/stack

.PHONY: check-stack check-stack-bad

# Copy B one die height above copy A: the kit's DRC across the shared edge and the joins of the two copies
check-stack: final
	@mkdir -p $(STACK_BUILD)
	@echo "check-stack: log in $(STACK_BUILD)/run.log"
	@status=0; $(STACK_COMMAND) $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).def $(TOP) $(STACK_BUILD) $(THREADS) \
	    > $(STACK_BUILD)/run.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^check_stack: ' $(STACK_BUILD)/run.log || { echo "FAIL  no result, see the log"; status=1; }; \
	exit $$status

# The same check at a pitch two rows (7.56 um) short of the die height, so that the copies overlap, which must fail
# on VDD to VSS touches. It leaves out the DRC, which takes ten minutes on the 32,500 markers of the overlap; the
# DRC's own failure was seen on the layout of release 1.0 (runs/r25).
check-stack-bad: final
	@mkdir -p $(STACK_BUILD)_bad
	@pitch=$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { printf "%.3f", ($$8 - $$4) / units - 7.56; exit }' \
	    $(BUILD)/final/$(TOP).def); \
	test -n "$$pitch" || { echo "check-stack-bad: no DIEAREA in $(BUILD)/final/$(TOP).def"; exit 1; }; \
	echo "check-stack-bad: pitch $$pitch um, log in $(STACK_BUILD)_bad/run.log"; \
	if $(STACK_COMMAND) $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).def $(TOP) $(STACK_BUILD)_bad $(THREADS) \
	    --pitch $$pitch --no-drc > $(STACK_BUILD)_bad/run.log 2>&1; then \
	    echo "check-stack-bad: the overlapping stack passed"; exit 1; \
	fi
	@grep '^FAIL' $(STACK_BUILD)_bad/run.log
	@grep -m 3 '^  touch  A V[DS][DS] Metal1 rail .* on B V[DS][DS] Metal1 rail' $(STACK_BUILD)_bad/run.log
	@grep -q '^FAIL  no VDD to VSS touch' $(STACK_BUILD)_bad/run.log && \
	    grep -q '^  touch  A V[DS][DS] Metal1 rail .* on B V[DS][DS] Metal1 rail' $(STACK_BUILD)_bad/run.log && \
	    echo "check-stack-bad: failed on VDD to VSS touches of the Metal1 rails, as it must"
