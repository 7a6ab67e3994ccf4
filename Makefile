# Dowitcher block build

TOP := dowitcher

BUILD ?= build/flow
SIGNOFF_CONFIG := signoff/dowitcher.toml
SIGNOFF_PARASITICS := build/signoff/parasitics
CHECK_BUILD := build/checks
EQUIV_WORK := build/equiv
CI_FUNCTION_OUT := build/signoff/ci
RTL_LIST := $(wildcard rtl/files.f)
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# A view of the kit: the flow platform's copy, which the sign-off reads too, else the kit's own
kit_view = $(firstword $(wildcard $(KIT_PLATFORM)/$(1)/$(2)) $(KIT_REF)/$(if $(filter RM_IHPSG13_%,$(2)),sg13g2_sram,sg13g2_stdcell)/$(1)/$(2))
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLOW_SDC := constraints/layout.sdc

include tools/tools.mk

# GDS merge
GDS_LEFS := $(call kit_view,lef,sg13g2_tech.lef) $(call kit_view,lef,sg13g2_stdcell.lef) \
    $(foreach macro,$(MACROS),$(call kit_view,lef,$(macro).lef))
GDS_CELLS := $(call kit_view,gds,sg13g2_stdcell.gds) $(foreach macro,$(MACROS),$(call kit_view,gds,$(macro).gds))
GDS_COMMAND = klayout -zz -r flow/gds.py -rd def=$(BUILD)/final/$(TOP).def -rd gds=$(BUILD)/final/$(TOP).gds \
    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd tech=$(KIT_PLATFORM)/sg13g2.lyt \
    -rd map=$(KIT_PLATFORM)/sg13g2.map

# Sources
RTL_FILES ?= $(if $(RTL_LIST),$(filter-out +incdir+%,$(shell cat $(RTL_LIST))),$(wildcard rtl/*.sv))
RTL_INCLUDES ?= $(if $(RTL_LIST),$(patsubst +incdir+%,%,$(filter +incdir+%,$(shell cat $(RTL_LIST)))))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_LIBRARY := flow/lib.tcl flow/setup.tcl

# Inputs of each stage, whose content decides whether it runs again
SYNTH_INPUTS = $(RTL_FILES) $(RTL_LIST) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(BUILD)/synth/$(TOP).v $(CONSTRAINTS) $(FLOW_LIBRARY) flow/floorplan.tcl flow/pins.tcl \
    flow/pdn.tcl flow/scan.tcl tools/tools.mk
PLACE_INPUTS = $(BUILD)/floorplan.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/place.tcl flow/scan.tcl flow/regions.tcl
CTS_INPUTS = $(BUILD)/placed.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/cts.tcl flow/clock.tcl
ROUTE_INPUTS = $(BUILD)/cts.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/route.tcl flow/clock.tcl
ECO_INPUTS = $(BUILD)/route.odb $(BUILD)/route.spef $(CONSTRAINTS) $(FLOW_LIBRARY) flow/eco.tcl flow/hold_branches.tcl
SLEWS_1_INPUTS = $(BUILD)/eco.odb $(BUILD)/eco.spef $(BUILD)/eco_max.spef $(CONSTRAINTS) $(FLOW_LIBRARY) flow/slews.tcl
SLEWS_2_INPUTS = $(BUILD)/slews_1.odb $(BUILD)/slews_1.spef $(BUILD)/slews_1_max.spef $(CONSTRAINTS) $(FLOW_LIBRARY) flow/slews.tcl
ECO_2_INPUTS = $(BUILD)/slews_2.odb $(BUILD)/slews_2.spef $(CONSTRAINTS) $(FLOW_LIBRARY) flow/eco.tcl
SLEWS_3_INPUTS = $(BUILD)/eco_2.odb $(BUILD)/eco_2.spef $(BUILD)/eco_2_max.spef $(CONSTRAINTS) $(FLOW_LIBRARY) flow/slews.tcl
SLEWS_INPUTS = $(BUILD)/slews_3.odb $(BUILD)/slews_3.spef $(BUILD)/slews_3_max.spef $(CONSTRAINTS) $(FLOW_LIBRARY) flow/slews.tcl
FINAL_INPUTS = $(BUILD)/slews.odb $(FLOW_LIBRARY) flow/final.tcl flow/gds.py
PARASITICS_INPUTS = $(BUILD)/final/$(TOP).def $(SIGNOFF_CONFIG)
VIEWS_INPUTS = $(BUILD)/final/$(TOP).odb constraints/func.sdc constraints/clocks.sdc constraints/interfaces.sdc \
    $(FLOW_LIBRARY) flow/views.tcl $(wildcard $(SIGNOFF_PARASITICS)/parasitics/*.spef)

# Run a stage unless the hash of its command and inputs matches the one of its last good run
# $(1) stage, $(2) inputs, $(3) command, $(4) output that must exist
define run_stage
	@mkdir -p $(BUILD)/reports $(BUILD)/logs $(BUILD)/synth
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ -f $(BUILD)/$(1).sha256 ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).sha256)" ]; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(BUILD)/$(1).sha256 $(BUILD)/reports/$(1).figures; \
	    echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    if ( $(3) ) > $(BUILD)/logs/$(1).log 2>&1; then \
	        echo "$$hash" > $(BUILD)/$(1).sha256; \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -25 $(BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	    fi; \
	fi
endef

# Views of each corner come from a session of their own, so that no corner's delays reach another's model.
VIEWS_COMMAND = for corner in slow typical fast; do \
    env VIEW_CORNER=$$corner VIEW_SPEF_DIR=$(SIGNOFF_PARASITICS)/parasitics $(VIEW_COMMAND) flow/views.tcl || exit 1; done

# The sign-off's extraction of the final layout, which the views are timed from
# It reads the layout that the sign-off configuration names, so it follows the default build folder.
PARASITICS_COMMAND = signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(SIGNOFF_PARASITICS) -j $(THREADS)

.PHONY: synth floorplan place cts route eco slews_1 slews_2 eco_2 slews_3 slews final parasitics views ci-flow early check-floorplan check-floorplan-bad picture clean-flow

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL"; exit 1; }
	$(call run_stage,synth,$(SYNTH_INPUTS),$(SYNTH_COMMAND),$(BUILD)/synth/$(TOP).v)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(PNR_COMMAND) flow/floorplan.tcl,$(BUILD)/floorplan.odb)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(PNR_COMMAND) flow/place.tcl,$(BUILD)/placed.odb)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(PNR_COMMAND) flow/cts.tcl,$(BUILD)/cts.odb)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(PNR_COMMAND) flow/route.tcl,$(BUILD)/route.odb)

eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(PNR_COMMAND) flow/eco.tcl,$(BUILD)/eco.odb)

slews_1: eco
	$(call run_stage,slews_1,$(SLEWS_1_INPUTS),env FLOW_SLEWS_ROUND=1 $(PNR_COMMAND) flow/slews.tcl,$(BUILD)/slews_1.odb)

slews_2: slews_1
	$(call run_stage,slews_2,$(SLEWS_2_INPUTS),env FLOW_SLEWS_ROUND=2 $(PNR_COMMAND) flow/slews.tcl,$(BUILD)/slews_2.odb)

eco_2: slews_2
	$(call run_stage,eco_2,$(ECO_2_INPUTS),env FLOW_ECO_FROM=slews_2 FLOW_ECO_STAGE=eco_2 $(PNR_COMMAND) flow/eco.tcl,$(BUILD)/eco_2.odb)

slews_3: eco_2
	$(call run_stage,slews_3,$(SLEWS_3_INPUTS),env FLOW_SLEWS_ROUND=3 $(PNR_COMMAND) flow/slews.tcl,$(BUILD)/slews_3.odb)

slews: slews_3
	$(call run_stage,slews,$(SLEWS_INPUTS),env FLOW_SLEWS_ROUND=4 $(PNR_COMMAND) flow/slews.tcl,$(BUILD)/slews.odb)

final: slews
	$(call run_stage,final,$(FINAL_INPUTS),$(PNR_COMMAND) flow/final.tcl,$(BUILD)/final/$(TOP).odb)
	$(call run_stage,gds,$(BUILD)/final/$(TOP).def flow/gds.py,$(GDS_COMMAND),$(BUILD)/final/$(TOP).gds)

parasitics: final
	$(call run_stage,parasitics,$(PARASITICS_INPUTS),$(PARASITICS_COMMAND),$(SIGNOFF_PARASITICS)/parasitics/slow_1p08V_125C.spef)

views: parasitics
	$(call run_stage,views,$(VIEWS_INPUTS),$(VIEWS_COMMAND),$(BUILD)/views/$(TOP).lef)

# What CI runs: the full flow through detailed routing and its timing and slew ECOs, then the checks of its reports
ci-flow: slews
	@tclsh flow/ci_check.tcl $(BUILD) signoff/pending $(TOP) slews

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

# Floorplan and scan targets on the placed design
check-floorplan: place
	$(PNR_COMMAND) scripts/check_floorplan.tcl

# The same check on a copy of the placed DEF with engine 0's memory turned and one north pin moved, which must
# fail on exactly those two points
check-floorplan-bad: place
	@awk '/u_engine.u_sram.u_macro RM_IHPSG13/ && /g_engine\\\[0\\\]/ { sub(/\) FS ;/, ") N ;") } \
	    /^    - m_chip_tdata\[0\] \+ NET/ { moving = 1 } \
	    moving && /FIXED/ { $$4 = $$4 + 4800; moving = 0 } { print }' $(BUILD)/placed.def > $(BUILD)/broken.def
	@if env CHECK_DEF=$(BUILD)/broken.def $(PNR_COMMAND) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the broken floorplan passed"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/logs/check_floorplan_bad.log
	@grep -q '^FAIL  engine 0 memory pins face the midline' $(BUILD)/logs/check_floorplan_bad.log && \
	    grep -q '^FAIL  every north pin at the x' $(BUILD)/logs/check_floorplan_bad.log && \
	    echo "check-floorplan-bad: failed on the turned memory and the moved pin, as it must"

# Pictures of the final layout: cell density, and the clock distribution
picture:
	env PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_RESOLUTION=4 PICTURE_FILE=$(BUILD)/layout.png \
	    PICTURE_CLOCK_FILE=$(BUILD)/clock.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)

# Continuous integration and the whole sign-off
include ci.mk

# Hand-off folder for the chip
include handoff.mk

# Two copies stacked in a column
include stack.mk

# Checks of the final layout: scan shift, four states and clocks
# They read the flow's final netlist, database and scan report as they stand, so run make final first.
CHECK_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
CHECK_SIM_ENV = CHECK_RTL_SIM="$(CHECK_RTL_SIM)" CHECK_GATE_SIM="$(CHECK_GATE_SIM)" CHECK_CELL_MODELS="$(CHECK_CELL_MODELS)" \
    CHECK_RTL_LIST=$(RTL_LIST)
CLOCK_MODES := func shift
CLOCK_CORNERS := slow typical fast

# Run the clock report on database $(1) into $(2), for modes $(3) and corners $(4), with the settings $(5), and print
# the summary
define clock_sessions
mkdir -p $(2); rm -f $(2)/figures.txt; status=0; \
for mode in $(3); do \
    for corner in $(4); do \
        echo "check-clocks: $$mode at $$corner, log in $(2)/$${mode}_$$corner.log"; \
        env CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DATABASE=$(1) CLOCK_OUT=$(2) $(5) \
            $(CLOCK_COMMAND) scripts/clock_report.tcl > $(2)/$${mode}_$$corner.log 2>&1 || status=1; \
        grep -E '^(PASS|FAIL) |^clocks: ' $(2)/$${mode}_$$corner.log || { echo "FAIL  no report, see the log"; status=1; }; \
    done; \
done; \
echo "mode  corner  clock      regs  first latest   skew lead_lo lead_hi   slew verdict"; \
cat $(2)/figures.txt; \
exit $$status
endef

.PHONY: check-scan check-scan-bad check-four-state check-four-state-bad check-clocks check-clocks-bad check-clocks-max \
    clock-sensitivity check-slack-rules clock-power

check-scan:
	$(CHECK_SIM_ENV) scripts/scan_shift_sim $(BUILD)/final/$(TOP).v $(BUILD)/reports/scan_chains.txt $(CHECK_BUILD)/scan

# The same check on a copy of the netlist with the 700th flop of chain 4 cut out, which the trace and the shift of
# chain 4 alone must catch
check-scan-bad:
	@mkdir -p $(CHECK_BUILD)/scan_bad
	python3 scripts/scan_shift_sim_netlist.py cut $(BUILD)/final/$(TOP).v $(CHECK_BUILD)/scan_bad/cut.v --chain 4 --position 700
	@if $(CHECK_SIM_ENV) scripts/scan_shift_sim $(CHECK_BUILD)/scan_bad/cut.v $(BUILD)/reports/scan_chains.txt \
	    $(CHECK_BUILD)/scan_bad > $(CHECK_BUILD)/scan_bad/run.log 2>&1; then \
	    echo "check-scan-bad: the cut chain passed"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_BUILD)/scan_bad/run.log
	@grep -q '^FAIL  the netlist trace' $(CHECK_BUILD)/scan_bad/run.log && \
	    grep -q '^FAIL  chain  4: ' $(CHECK_BUILD)/scan_bad/run.log && \
	    [ "$$(grep -c '^FAIL  chain ' $(CHECK_BUILD)/scan_bad/run.log)" -eq 1 ] && \
	    echo "check-scan-bad: failed on chain 4 alone, in the trace and the shift, as it must"

check-four-state:
	$(CHECK_SIM_ENV) scripts/four_state_sim $(BUILD)/final/$(TOP).v $(CHECK_BUILD)/four_state

# Two broken inputs that must fail: the register behind m_rec_tvalid with its D pin open, and a record from below
# with one unknown data bit
check-four-state-bad:
	@mkdir -p $(CHECK_BUILD)/four_state_bad
	python3 scripts/four_state_sim_break.py $(BUILD)/final/$(TOP).v $(CHECK_BUILD)/four_state_bad/open.v --port m_rec_tvalid
	@if $(CHECK_SIM_ENV) scripts/four_state_sim $(CHECK_BUILD)/four_state_bad/open.v $(CHECK_BUILD)/four_state_bad/open \
	    > $(CHECK_BUILD)/four_state_bad/open.log 2>&1; then \
	    echo "check-four-state-bad: the open pin passed"; exit 1; \
	fi
	@grep -m 3 'FAIL' $(CHECK_BUILD)/four_state_bad/open.log
	@grep -q 'netlist: FAIL  m_rec_tvalid is unknown' $(CHECK_BUILD)/four_state_bad/open.log || \
	    { echo "check-four-state-bad: the open pin failed, but not on m_rec_tvalid"; exit 1; }
	@if $(CHECK_SIM_ENV) scripts/four_state_sim $(BUILD)/final/$(TOP).v $(CHECK_BUILD)/four_state_bad/unknown +x_data \
	    > $(CHECK_BUILD)/four_state_bad/unknown.log 2>&1; then \
	    echo "check-four-state-bad: the unknown data bit passed"; exit 1; \
	fi
	@grep -m 2 'FAIL' $(CHECK_BUILD)/four_state_bad/unknown.log
	@grep -q 'rtl: FAIL  m_rec_tdata is unknown' $(CHECK_BUILD)/four_state_bad/unknown.log && \
	    grep -q 'netlist: FAIL  m_rec_tdata is unknown' $(CHECK_BUILD)/four_state_bad/unknown.log && \
	    echo "check-four-state-bad: failed on m_rec_tvalid and on m_rec_tdata, as it must"

# The report reads the sign-off's parasitics of each corner. The database is copied first, so that a new layout
# cannot change it between sessions.
CLOCK_SIGNOFF_SPEF = CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS)/parasitics

check-clocks: parasitics
	@mkdir -p $(CHECK_BUILD)/clocks
	cp $(BUILD)/final/$(TOP).odb $(CHECK_BUILD)/clocks/$(TOP).odb
	@$(call clock_sessions,$(CHECK_BUILD)/clocks/$(TOP).odb,$(CHECK_BUILD)/clocks,$(CLOCK_MODES),$(CLOCK_CORNERS),$(CLOCK_SIGNOFF_SPEF))

# The clock limits at slow on the kit's maximum extraction rules, in both modes
# A chip may time the block with these rules, so the tree must meet its limits on them too. A miss under a key
# that signoff/pending lists (clocks_max_latency, _skew, _lead or _slew) is printed as open. CLOCK_MAX_DATABASE
# names another layout to check.
CLOCK_MAX_DATABASE ?= $(BUILD)/final/$(TOP).odb

check-clocks-max: final
	@mkdir -p $(CHECK_BUILD)/clocks_max
	cp $(CLOCK_MAX_DATABASE) $(CHECK_BUILD)/clocks_max/$(TOP).odb
	@rm -f $(CHECK_BUILD)/clocks_max/figures.txt $(CHECK_BUILD)/clocks_max/*.status
	@for mode in $(CLOCK_MODES); do \
	    echo "check-clocks-max: $$mode at slow on the maximum rules, log in $(CHECK_BUILD)/clocks_max/$${mode}_slow.log"; \
	    ( env CLOCK_MODE=$$mode CLOCK_CORNER=slow CLOCK_DATABASE=$(CHECK_BUILD)/clocks_max/$(TOP).odb \
	        CLOCK_OUT=$(CHECK_BUILD)/clocks_max CLOCK_PARASITICS=deck CLOCK_PENDING=signoff/pending \
	        CLOCK_KEY_PREFIX=clocks_max $(CLOCK_COMMAND) scripts/clock_report.tcl \
	        > $(CHECK_BUILD)/clocks_max/$${mode}_slow.log 2>&1; echo $$? > $(CHECK_BUILD)/clocks_max/$$mode.status ) & \
	done; wait
	@status=0; for mode in $(CLOCK_MODES); do \
	    grep -E '^(PASS|FAIL|OPEN) |^clocks: ' $(CHECK_BUILD)/clocks_max/$${mode}_slow.log || { echo "FAIL  no report for $$mode, see the log"; status=1; }; \
	    [ "$$(cat $(CHECK_BUILD)/clocks_max/$$mode.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	echo "mode  corner  clock      regs  first latest   skew lead_lo lead_hi   slew verdict"; \
	cat $(CHECK_BUILD)/clocks_max/figures.txt; \
	exit $$status

# The same figures with the kit's extraction rules of each corner in place of the sign-off's parasitics
# They show how far the clock figures move with the extraction, and pass or fail nothing. Only a missing report fails.
clock-sensitivity:
	@mkdir -p $(CHECK_BUILD)/clocks_deck
	cp $(BUILD)/final/$(TOP).odb $(CHECK_BUILD)/clocks_deck/$(TOP).odb
	@( $(call clock_sessions,$(CHECK_BUILD)/clocks_deck/$(TOP).odb,$(CHECK_BUILD)/clocks_deck,func,$(CLOCK_CORNERS),CLOCK_PARASITICS=deck) ) \
	    > $(CHECK_BUILD)/clocks_deck/run.log 2>&1 || true
	@[ "$$(grep -c 'clk_core' $(CHECK_BUILD)/clocks_deck/figures.txt)" -eq 3 ] || \
	    { echo "clock-sensitivity: a corner gave no figures, see $(CHECK_BUILD)/clocks_deck"; exit 1; }
	@echo "mode  corner  clock      regs  first latest   skew lead_lo lead_hi   slew verdict"
	@cat $(CHECK_BUILD)/clocks_deck/figures.txt

# Setup at slow on the kit's maximum extraction rules, hold at fast on its least rules, in both modes
# It fails on negative setup, on hold under 0.05 ns and on any pin over its transition limit at slow, and names the
# worst paths and pins. A miss under a key that signoff/pending lists (slack_rules_setup_MODE, _hold_MODE or
# _slew_MODE) is printed as open. SLACK_RULES_DATABASE names another layout to check.
SLACK_RULES_DATABASE ?= $(BUILD)/final/$(TOP).odb

check-slack-rules: final
	@mkdir -p $(CHECK_BUILD)/slack_rules
	cp $(SLACK_RULES_DATABASE) $(CHECK_BUILD)/slack_rules/$(TOP).odb
	@rm -f $(CHECK_BUILD)/slack_rules/*.status
	@for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	    echo "check-slack-rules: $$mode at $$corner, log in $(CHECK_BUILD)/slack_rules/$${mode}_$$corner.log"; \
	    ( env SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_DATABASE=$(CHECK_BUILD)/slack_rules/$(TOP).odb \
	        SLACK_PENDING=signoff/pending $(CLOCK_COMMAND) scripts/slack_rules.tcl \
	        > $(CHECK_BUILD)/slack_rules/$${mode}_$$corner.log 2>&1; \
	        echo $$? > $(CHECK_BUILD)/slack_rules/$${mode}_$$corner.status ) & \
	done; done; wait
	@status=0; for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	    log=$(CHECK_BUILD)/slack_rules/$${mode}_$$corner.log; \
	    grep -A5 '^slack: .* worst' $$log || { echo "FAIL  no slack report for $$mode at $$corner, see $$log"; status=1; }; \
	    grep -E '^  slew |^(PASS|FAIL|OPEN) ' $$log || { echo "FAIL  no verdict for $$mode at $$corner, see $$log"; status=1; }; \
	    [ "$$(cat $(CHECK_BUILD)/slack_rules/$${mode}_$$corner.status 2>/dev/null)" = 0 ] || status=1; \
	done; done; exit $$status

# Power of the clock trees at typical, from a stage's database and a sign-off run's simulated activity
# Figures only; it judges nothing, and fails where the activity or the database is missing. POWER_STAGE=cts prices
# a tree on the placement estimate before routing; at final it reads the sign-off's typical extraction.
POWER_STAGE ?= final
POWER_ACTIVITY ?= build/signoff/$(TOP)/activity/activity.tcl
POWER_SPEF = $(if $(filter final,$(POWER_STAGE)),$(SIGNOFF_PARASITICS)/parasitics/typ_1p20V_25C.spef)

clock-power:
	@mkdir -p $(CHECK_BUILD)/clock_power
	@env FLOW_SDC=$(FLOW_SDC) POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) \
	    POWER_OUT=$(CHECK_BUILD)/clock_power/$(POWER_STAGE).txt POWER_CELLS=$(CHECK_BUILD)/clock_power/$(POWER_STAGE).cells \
	    $(CLOCK_COMMAND) scripts/clock_power.tcl \
	    > $(CHECK_BUILD)/clock_power/$(POWER_STAGE).log 2>&1 || \
	    { tail -5 $(CHECK_BUILD)/clock_power/$(POWER_STAGE).log; echo "clock-power: failed"; exit 1; }
	@cat $(CHECK_BUILD)/clock_power/$(POWER_STAGE).txt

# The report at slow on a copy of the database with one register on the clock port and one memory clock pin on a
# register leaf, which must fail on skew, insertion delay and the memory lead
check-clocks-bad: parasitics
	@mkdir -p $(CHECK_BUILD)/clocks_bad
	env CLOCK_DATABASE=$(BUILD)/final/$(TOP).odb CLOCK_BROKEN_DATABASE=$(CHECK_BUILD)/clocks_bad/broken.odb \
	    $(CLOCK_COMMAND) tests/cases/clock_tree_broken.tcl > $(CHECK_BUILD)/clocks_bad/broken.log 2>&1
	@if ( $(call clock_sessions,$(CHECK_BUILD)/clocks_bad/broken.odb,$(CHECK_BUILD)/clocks_bad,func,slow,$(CLOCK_SIGNOFF_SPEF)) ) \
	    > $(CHECK_BUILD)/clocks_bad/run.log 2>&1; then \
	    echo "check-clocks-bad: the broken tree passed"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_BUILD)/clocks_bad/run.log
	@grep -q '^FAIL  clk_core: skew over registers' $(CHECK_BUILD)/clocks_bad/run.log && \
	    grep -q '^FAIL  clk_core: .* over the insertion delay limit' $(CHECK_BUILD)/clocks_bad/run.log && \
	    grep -q '^FAIL  memory clock lead' $(CHECK_BUILD)/clocks_bad/run.log && \
	    echo "check-clocks-bad: failed on skew, insertion delay and the memory lead, as it must"

# Hand-off views against the routed block, and two abutted copies timed from the views
# Each corner has a session for the block and one for its model, and the abutment is timed at slow and fast.
VIEW_CHECK_COMMAND = sta -no_init -exit
VIEW_CORNERS := slow typical fast
ABUT_CORNERS := slow fast

.PHONY: check-views check-views-bad check-abutment check-abutment-bad

check-views: views
	@mkdir -p $(CHECK_BUILD)/views; status=0; \
	for corner in $(VIEW_CORNERS); do \
	    for side in block model; do \
	        echo "check-views: $$side at $$corner, log in $(CHECK_BUILD)/views/$${side}_$$corner.log"; \
	        env VIEW_CORNER=$$corner VIEW_SIDE=$$side VIEW_DIR=$(BUILD)/views VIEW_OUT=$(CHECK_BUILD)/views \
	            $(VIEW_CHECK_COMMAND) scripts/check_views.tcl > $(CHECK_BUILD)/views/$${side}_$$corner.log 2>&1 || status=1; \
	    done; \
	    grep -E '^(PASS|FAIL) ' $(CHECK_BUILD)/views/model_$$corner.log || { echo "FAIL  no result at $$corner, see the logs"; status=1; }; \
	done; \
	exit $$status

# The model check on a slow model whose clock-to-output arcs of m_chip_tvalid are 10% longer, which must fail on
# that port alone
check-views-bad: check-views
	@mkdir -p $(CHECK_BUILD)/views_bad
	python3 tests/cases/model_broken.py $(BUILD)/views/$(TOP)_slow.lib $(CHECK_BUILD)/views_bad/$(TOP)_slow.lib \
	    --pin m_chip_tvalid --timing-type rising_edge --scale 1.1
	@ln -sfn $(abspath $(BUILD)/views/$(TOP).v) $(CHECK_BUILD)/views_bad/$(TOP).v
	@cp $(CHECK_BUILD)/views/block_slow.txt $(CHECK_BUILD)/views_bad/block_slow.txt
	@if env VIEW_CORNER=slow VIEW_SIDE=model VIEW_DIR=$(CHECK_BUILD)/views_bad VIEW_OUT=$(CHECK_BUILD)/views_bad \
	    $(VIEW_CHECK_COMMAND) scripts/check_views.tcl > $(CHECK_BUILD)/views_bad/model_slow.log 2>&1; then \
	    echo "check-views-bad: the broken model passed"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_BUILD)/views_bad/model_slow.log
	@[ "$$(grep -c '^FAIL' $(CHECK_BUILD)/views_bad/model_slow.log)" -eq 2 ] && \
	    grep -q '^FAIL  output_late m_chip_tvalid at slow' $(CHECK_BUILD)/views_bad/model_slow.log && \
	    grep -q '^FAIL  output_early m_chip_tvalid at slow' $(CHECK_BUILD)/views_bad/model_slow.log && \
	    echo "check-views-bad: failed on m_chip_tvalid alone, as it must"

check-abutment: views
	@mkdir -p $(CHECK_BUILD)/abutment; status=0; \
	for corner in $(ABUT_CORNERS); do \
	    echo "check-abutment: two copies at $$corner, log in $(CHECK_BUILD)/abutment/$$corner.log"; \
	    env ABUT_CORNER=$$corner ABUT_LIBRARY=$(BUILD)/views/$(TOP)_$$corner.lib ABUT_NETLIST=$(BUILD)/views/$(TOP).v \
	        ABUT_OUT=$(CHECK_BUILD)/abutment $(VIEW_CHECK_COMMAND) scripts/check_abutment.tcl \
	        > $(CHECK_BUILD)/abutment/$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $(CHECK_BUILD)/abutment/$$corner.log || { echo "FAIL  no result at $$corner, see the log"; status=1; }; \
	done; \
	exit $$status

# The abutment at fast with a model whose hold arcs of s_chip_tvalid are 1 ns longer, which must fail on that link
check-abutment-bad: views
	@mkdir -p $(CHECK_BUILD)/abutment_bad
	python3 tests/cases/model_broken.py $(BUILD)/views/$(TOP)_fast.lib $(CHECK_BUILD)/abutment_bad/$(TOP)_fast.lib \
	    --pin s_chip_tvalid --timing-type hold_rising --add 1.0
	@if env ABUT_CORNER=fast ABUT_LIBRARY=$(CHECK_BUILD)/abutment_bad/$(TOP)_fast.lib ABUT_NETLIST=$(BUILD)/views/$(TOP).v \
	    ABUT_OUT=$(CHECK_BUILD)/abutment_bad $(VIEW_CHECK_COMMAND) scripts/check_abutment.tcl \
	    > $(CHECK_BUILD)/abutment_bad/fast.log 2>&1; then \
	    echo "check-abutment-bad: the broken model passed"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_BUILD)/abutment_bad/fast.log
	@[ "$$(grep -c '^FAIL' $(CHECK_BUILD)/abutment_bad/fast.log)" -eq 1 ] && \
	    grep -q '^FAIL  hold from m_chip_tvalid to s_chip_tvalid at fast' $(CHECK_BUILD)/abutment_bad/fast.log && \
	    echo "check-abutment-bad: failed on the hold of s_chip_tvalid alone, as it must"

# Every shape of the final GDS and every rectangle of the block's LEF inside the outline
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OUTLINE_COMMAND = $(LAYOUT_PYTHON) scripts/check_outline.py --top $(TOP) --layers $(KIT_PLATFORM)/sg13g2.lyp

.PHONY: check-outline check-outline-bad

check-outline: views
	@mkdir -p $(CHECK_BUILD)/outline
	$(OUTLINE_COMMAND) $(BUILD)/final/$(TOP).gds $(BUILD)/views/$(TOP).lef --def $(BUILD)/final/$(TOP).def \
	    > $(CHECK_BUILD)/outline/run.log 2>&1 || { cat $(CHECK_BUILD)/outline/run.log; exit 1; }
	@grep -E '^(PASS|FAIL)|^check_outline' $(CHECK_BUILD)/outline/run.log

# The same check on copies with a Metal2 wire across the west edge and an obstruction past the north edge, which
# must fail on exactly those two
check-outline-bad: views
	@mkdir -p $(CHECK_BUILD)/outline_bad
	$(LAYOUT_PYTHON) tests/cases/outline_broken.py $(BUILD)/final/$(TOP).gds $(BUILD)/views/$(TOP).lef \
	    $(CHECK_BUILD)/outline_bad/$(TOP).gds $(CHECK_BUILD)/outline_bad/$(TOP).lef --top $(TOP)
	@if $(OUTLINE_COMMAND) $(CHECK_BUILD)/outline_bad/$(TOP).gds $(CHECK_BUILD)/outline_bad/$(TOP).lef \
	    > $(CHECK_BUILD)/outline_bad/run.log 2>&1; then \
	    echo "check-outline-bad: the broken layout passed"; exit 1; \
	fi
	@grep -A2 '^FAIL' $(CHECK_BUILD)/outline_bad/run.log
	@[ "$$(grep -c '^FAIL' $(CHECK_BUILD)/outline_bad/run.log)" -eq 2 ] && \
	    grep -q '^      OBS Metal1: 1 rectangles' $(CHECK_BUILD)/outline_bad/run.log && \
	    grep -q '^      Metal2.drawing (10/0): (-0.3,' $(CHECK_BUILD)/outline_bad/run.log && \
	    echo "check-outline-bad: failed on the Metal2 wire and the obstruction alone, as it must"
