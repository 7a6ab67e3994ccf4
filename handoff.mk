# Hand-off to the chip

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_CONFIGS = $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG:.toml=.limits.toml)

# Sign-off extraction of each corner
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_typical := typ_1p20V_25C
HANDOFF_SPEF_fast := fast_1p32V_m40C
handoff_spef = $(SIGNOFF_PARASITICS)/parasitics/$(HANDOFF_SPEF_$(1)).spef

HANDOFF_INPUTS = $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP)_power.v $(BUILD)/views/$(TOP).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib $(BUILD)/views/$(TOP)_$(corner).spef \
    $(call handoff_spef,$(corner))) $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) $(HANDOFF_CONFIGS)

.PHONY: handoff handoff-only

# handoff runs the flow first, and handoff-only takes the build as it stands
handoff: final parasitics views

handoff handoff-only:
	@test -n "$(RUN)" || { echo "handoff: FAIL name the run, for example RUN=r19"; exit 1; }

# Empty the folder
# Only a folder that this target made (marked by .handoff) and that holds nothing but files is emptied, and only
# its files are deleted, because a wrong HANDOFF_DIR such as the build link must never lose its contents.
	@test -n "$(HANDOFF_DIR)" && [ ! -L $(HANDOFF_DIR) ] || { echo "handoff: FAIL HANDOFF_DIR must name a folder, not a link"; exit 1; }
	@if [ -n "$$(ls -A $(HANDOFF_DIR) 2>/dev/null)" ] && \
	    { [ ! -f $(HANDOFF_DIR)/.handoff ] || [ -n "$$(find $(HANDOFF_DIR) -mindepth 1 ! -type f)" ]; }; then \
	    echo "handoff: FAIL $(HANDOFF_DIR) is no hand-off folder, so it is left as it is"; exit 1; \
	fi
	mkdir -p $(HANDOFF_DIR)
	find $(HANDOFF_DIR) -mindepth 1 -maxdepth 1 -type f -delete
	touch $(HANDOFF_DIR)/.handoff

# Check the inputs
	@status=0; for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: FAIL $$file is missing or empty"; status=1; }; \
	done; exit $$status
# The models must have been timed from the parasitics that go out with them.
	@$(foreach corner,$(HANDOFF_CORNERS),cmp -s $(BUILD)/views/$(TOP)_$(corner).spef $(call handoff_spef,$(corner)) || \
	    { echo "handoff: FAIL the $(corner) model was timed from other parasitics than $(call handoff_spef,$(corner))"; exit 1; };)

# Copy layout, views and sign-off configuration
	cp $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP)_power.v $(BUILD)/views/$(TOP).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib) $(HANDOFF_CONFIGS) $(HANDOFF_DIR)/
	set -e; $(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$(corner)) $(HANDOFF_DIR)/$(TOP)_$(corner).spef;)

# Write the constraints and the pin order
# The timer writes each mode's constraints as it holds them, so that the file reads no other file.
	@for mode in $(HANDOFF_MODES); do \
	    env HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc $(VIEW_COMMAND) flow/mode_sdc.tcl \
	        > $(HANDOFF_DIR)/.$$mode.log 2>&1 || { tail -5 $(HANDOFF_DIR)/.$$mode.log; exit 1; }; \
	    test -s $(HANDOFF_DIR)/$(TOP)_$$mode.sdc || { echo "handoff: FAIL no constraints of $$mode"; exit 1; }; \
	    ! grep -n '^ *source ' $(HANDOFF_DIR)/$(TOP)_$$mode.sdc || { echo "handoff: FAIL $$mode constraints read another file"; exit 1; }; \
	    echo "handoff: $(TOP)_$$mode.sdc written by the timer from constraints/$$mode.sdc"; \
	done
	python3 scripts/pin_order.py $(BUILD)/views/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.tsv

# Write the manifest last, so that a folder without one is incomplete
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	state="clean"; [ -z "$$changes" ] || state="dirty, $$(echo "$$changes" | wc -l) paths changed or untracked"; \
	cd $(HANDOFF_DIR) && { \
	    printf '# Hand-off of %s\n' $(TOP); \
	    printf 'run\t%s\ncommit\t%s (work tree %s)\n' "$(RUN)" $$commit "$$state"; \
	    printf 'date\t%s\nlayout\t%s\nparasitics\t%s\n\n' "$$(date -u '+%Y-%m-%d %H:%M:%S UTC')" $(BUILD) $(SIGNOFF_PARASITICS); \
	    printf 'file\tbytes\tsha256\n'; \
	    for file in *; do \
	        size=$$(stat -c %s $$file) && sum=$$(sha256sum < $$file) || exit 1; \
	        printf '%s\t%s\t%s\n' $$file $$size $${sum%% *}; \
	    done; \
	} > .MANIFEST.partial && mv .MANIFEST.partial MANIFEST
	@echo "handoff: $(HANDOFF_DIR) holds $$(ls $(HANDOFF_DIR) | wc -l) files for run $(RUN)"
