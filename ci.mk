# Continuous integration and whole sign-off

.PHONY: ci ci-function ci-model check-ring-crossing check-exponent-limit equiv equiv-bad signoff

# Function checks of the sign-off: sources, bench, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_FUNCTION_OUT) -j $(THREADS)

# Model self-check against independent arithmetic
ci-model:
	$(MAKE) -C tests/model check

# A ring reset alone with the ring's flag and reset crossings arriving apart, which must cause no write
RING_CROSSING_FILES := rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/ring_port.sv rtl/config_registers.sv \
    tb/ring_crossing_tb.sv

check-ring-crossing:
	@mkdir -p $(CHECK_BUILD)/ring_crossing
	@echo "check-ring-crossing: log in $(CHECK_BUILD)/ring_crossing/run.log"
	@status=0; $(CHECK_RTL_SIM) --top ring_crossing_tb $(RING_CROSSING_FILES) > $(CHECK_BUILD)/ring_crossing/run.log 2>&1 \
	    || status=$$?; \
	grep -c ' ok$$' $(CHECK_BUILD)/ring_crossing/run.log | sed 's/^/check-ring-crossing: points that passed: /'; \
	grep 'WROTE' $(CHECK_BUILD)/ring_crossing/run.log || true; \
	if [ $$status -ne 0 ] || [ "$$(grep '^CROSSING ' $(CHECK_BUILD)/ring_crossing/run.log | tail -n 1)" != "CROSSING PASS" ]; then \
	    tail -n 3 $(CHECK_BUILD)/ring_crossing/run.log; echo "check-ring-crossing: FAIL"; exit 1; \
	fi
	@echo "check-ring-crossing: PASS"

# The deepest-exponent run asked to reach a limit of eP, which no port stimulus reaches
# It is a listed miss (bench_exponent_limit in signoff/pending): a failure under that row is printed as open.
check-exponent-limit:
	@status=0; CHECK_RTL_SIM="$(CHECK_RTL_SIM)" scripts/bench_run design.json $(CHECK_BUILD)/exponent_limit \
	    +test=exponent_limit +seed=17 || status=1; \
	if [ $$status -ne 0 ]; then \
	    if grep -q '^bench_exponent_limit ' signoff/pending; then \
	        echo "OPEN  the exponent limit run fails (listed as bench_exponent_limit in the pending list)"; \
	    else \
	        echo "FAIL  the exponent limit run"; exit 1; \
	    fi; \
	fi

# The flow's last netlist against the RTL
equiv: final
	tools/equiv.sh $(BUILD)/final/$(TOP).v $(BUILD)/synth/stages $(RTL_LIST) $(EQUIV_WORK) $(BUILD)/synth/$(TOP).v

# What the README names as the test command
# The sign-off's function checks and the model's self-check share no file with the layout checks. Where the
# machine has cores beyond the flow's (CORES, 0-7 unless given), they run beside the layout checks on
# CI_SIDE_CORES with CI_SIDE_THREADS, and the target fails if either side fails. CI_SIDE_CORES= runs them first,
# one after the other. CI_SIDE and CI_LAYOUT name the two sides.
CI_SIDE := ci-function ci-model check-ring-crossing
CI_LAYOUT := ci-flow early check-floorplan check-floorplan-bad equiv check-scan check-four-state check-clocks \
    check-clocks-max check-slack-rules check-views check-views-bad check-abutment check-abutment-bad check-outline check-outline-bad check-stack check-stack-bad
CI_SIDE_CORES ?= $(shell n=$$(nproc); [ "$(CORES)" = 0-7 ] && [ $$n -ge 12 ] && echo 8-$$((n - 1)))
CI_SIDE_THREADS ?= $(shell n=$$(nproc); echo $$((n - 8)))

ci:
ifeq ($(strip $(CI_SIDE_CORES)),)
	$(MAKE) $(CI_SIDE) $(CI_LAYOUT)
else
	@mkdir -p build/ci
	@echo "ci: $(CI_SIDE) beside the layout checks, on cores $(CI_SIDE_CORES), log in build/ci/side.log"
	@rm -f build/ci/side.status; \
	( taskset -c $(CI_SIDE_CORES) $(MAKE) $(CI_SIDE) THREADS=$(CI_SIDE_THREADS) > build/ci/side.log 2>&1; \
	  echo $$? > build/ci/side.status ) & \
	$(MAKE) $(CI_LAYOUT); layout=$$?; wait; \
	echo "ci: ---- $(CI_SIDE), from build/ci/side.log ----"; cat build/ci/side.log; \
	side=$$(cat build/ci/side.status 2>/dev/null || echo missing); \
	if [ "$$side" != 0 ]; then echo "ci: $(CI_SIDE) failed (status $$side)"; fi; \
	if [ "$$layout" != 0 ]; then echo "ci: the layout checks failed (status $$layout)"; fi; \
	[ "$$side" = 0 ] && [ "$$layout" = 0 ]
endif
	@echo "ci: every check passed"

# Every level from a clean checkout to GDS, the project's own checks, the hand-off folder and the whole sign-off
# Name the run (RUN=r25). SIGNOFF_FLAGS passes --release or --record to the sign-off.
# The layout extractor that the sign-off's LVS starts stops on a segmentation fault at start-up
# when HOME is unset (runs r59, r60, r60b and r62), so a shell without one gets build/home.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := equiv check-floorplan check-scan check-four-state check-clocks check-clocks-max check-slack-rules \
    check-views check-abutment check-outline check-stack

signoff:
	@test -n "$(RUN)" || { echo "signoff: name the run, for example RUN=r25"; exit 1; }
	$(MAKE) final views
	$(MAKE) $(SIGNOFF_CHECKS)
	$(MAKE) handoff RUN=$(RUN)
	@mkdir -p build/home
	HOME="$${HOME:-$(CURDIR)/build/home}" signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS)

# The same proof on a copy of the netlist with one NAND gate turned into a NOR, which must fail
equiv-bad: final
	@mkdir -p build/equiv_bad
	python3 -c "import sys; t = open(sys.argv[1]).read(); i = t.index(' sg13g2_nand2_1 '); open(sys.argv[2], 'w').write(t[:i] + ' sg13g2_nor2_1 ' + t[i + 16:])" \
	    $(BUILD)/final/$(TOP).v build/equiv_bad/broken.v
	@if tools/equiv.sh build/equiv_bad/broken.v $(BUILD)/synth/stages rtl/files.f build/equiv_bad/work \
	    $(BUILD)/synth/$(TOP).v; then \
	    echo "equiv-bad: the broken netlist passed"; exit 1; \
	fi
	@echo "equiv-bad: the broken netlist failed, as it must"
