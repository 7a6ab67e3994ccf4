# Release 1.4: the functional ECO on release 1.3's final database
#
# Release 1.5 carries this change in its own sources and is laid out afresh, so the Makefile no longer includes this
# file, and the patches in eco/ no longer apply to rtl/, model/ and tb/. They run at commit ddd2d92, the last of
# release 1.4, where the Makefile includes this file.
#
# Release 1.3's sources and flow stay as they are. The patches in eco/ are applied to a copy under build/eco/src,
# which is synthesized with the block's own settings; the ECO stage then copies the changed logic into release 1.3's
# final database. make functional-eco builds it; LAYOUT=eco points every layout check, the views, the hand-off and
# the sign-off at the ECO'd layout.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := build/eco/src
RELEASE_BUILD := build/flow

.PHONY: functional-eco eco-source release-final eco-patch eco-layout eco-equiv-bad eco-check-bad

functional-eco:
	$(MAKE) LAYOUT=eco final

ifeq ($(LAYOUT),eco)

# Sources with the patches applied
ECO_SOURCE_INPUTS = $(ECO_PATCHES) scripts/eco_source.sh rtl/files.f $(wildcard rtl/*.sv model/* tb/*.sv tb/models/*) design.json

eco-source:
	$(call run_stage,eco_source,$(ECO_SOURCE_INPUTS),scripts/eco_source.sh $(ECO_SOURCE) $(ECO_PATCHES),$(ECO_SOURCE)/design.json)

synth: eco-source

# The start: release 1.3's final database, from its own flow
release-final:
	$(MAKE) LAYOUT=release final

# Cells and connections that turn the start netlist into the patched one
ECO_LIBERTY := $(call kit_view,lib,sg13g2_stdcell_typ_1p20V_25C.lib)
ECO_MACRO_LEFS := $(foreach macro,$(MACROS),$(call kit_view,lef,$(macro).lef))
ECO_PATCH_INPUTS = $(BUILD)/synth/$(TOP).v $(RELEASE_BUILD)/final/$(TOP).v flow/eco_patch.py
ECO_PATCH_COMMAND = python3 flow/eco_patch.py --changed $(BUILD)/synth/$(TOP).v --start $(RELEASE_BUILD)/final/$(TOP).v \
    --liberty $(ECO_LIBERTY) --lef $(ECO_MACRO_LEFS) --out $(BUILD)/patch.tcl --report $(BUILD)/reports/eco_patch.txt

eco-patch: synth release-final
	$(call run_stage,eco_patch,$(ECO_PATCH_INPUTS),$(ECO_PATCH_COMMAND),$(BUILD)/patch.tcl)

# The ECO stage on release 1.3's final database, its slew round on the kit's maximum rules, then the GDS
ECO_INPUTS = $(BUILD)/patch.tcl $(RELEASE_BUILD)/final/$(TOP).odb $(RELEASE_BUILD)/reports/scan_chains.txt $(CONSTRAINTS) \
    $(FLOW_LIBRARY) flow/scan.tcl flow/functional_eco.tcl
ECO_COMMAND = env FLOW_ECO_START=$(RELEASE_BUILD)/final/$(TOP).odb FLOW_ECO_CHAINS=$(RELEASE_BUILD)/reports/scan_chains.txt \
    FLOW_ECO_PATCH=$(BUILD)/patch.tcl $(PNR_COMMAND) flow/functional_eco.tcl
eco_slews_inputs = $(BUILD)/$(1).odb $(BUILD)/$(1).spef $(BUILD)/$(1)_max.spef $(BUILD)/reports/$(1).cells.txt \
    $(BUILD)/reports/$(1).nets.txt $(CONSTRAINTS) $(FLOW_LIBRARY) flow/functional_eco_slews.tcl
eco_slews_command = env FLOW_TREE_BUILT=1 FLOW_ECO_SLEWS_FROM=$(1) FLOW_ECO_SLEWS_STAGE=$(2) $(PNR_COMMAND) flow/functional_eco_slews.tcl

eco-layout: eco-patch
	$(call run_stage,functional_eco,$(ECO_INPUTS),$(ECO_COMMAND),$(BUILD)/functional_eco.odb)
	$(call run_stage,functional_eco_slews_1,$(call eco_slews_inputs,functional_eco),$(call eco_slews_command,functional_eco,functional_eco_slews_1),$(BUILD)/functional_eco_slews_1.odb)

final: eco-layout
	$(call run_stage,functional_eco_slews,$(call eco_slews_inputs,functional_eco_slews_1),$(call eco_slews_command,functional_eco_slews_1,functional_eco_slews),$(BUILD)/final/$(TOP).odb)
	$(call run_stage,gds,$(BUILD)/final/$(TOP).def flow/gds.py,$(GDS_COMMAND),$(BUILD)/final/$(TOP).gds)

ci-function: eco-source

# The floorplan and scan targets, on the ECO'd layout
check-floorplan: final
	env CHECK_DEF=$(BUILD)/final/$(TOP).def $(PNR_COMMAND) scripts/check_floorplan.tcl

# The deepest-exponent run asked to reach a limit of eP, which no port stimulus reaches
# It is a listed miss (bench_exponent_limit in signoff/pending): a failure under that row is printed as open.
check-exponent-limit: eco-source
	@status=0; CHECK_RTL_SIM="$(CHECK_RTL_SIM)" scripts/bench_run $(ECO_SOURCE)/design.json $(CHECK_BUILD)/exponent_limit \
	    +test=exponent_limit +seed=17 || status=1; \
	if [ $$status -ne 0 ]; then \
	    if grep -q '^bench_exponent_limit ' signoff/pending; then \
	        echo "OPEN  the exponent limit run fails (listed as bench_exponent_limit in the pending list)"; \
	    else \
	        echo "FAIL  the exponent limit run"; exit 1; \
	    fi; \
	fi

# What CI runs on the ECO: the stage and the checks of its report
ci-flow: final
	@tclsh flow/eco_check.tcl $(BUILD) signoff/pending $(TOP) functional_eco_slews

# The equivalence proof on a copy of the ECO'd netlist whose header bit 43 is dropped (the record merge's exponent
# register 3 loads 0), which must fail
eco-equiv-bad: final
	@mkdir -p build/equiv_eco_bad
	python3 tests/cases/eco_netlist_broken.py $(BUILD)/final/$(TOP).v build/equiv_eco_bad/broken.v \
	    --register 'u_record_merge.tap_exponent[3]$$_DFF_P_'
	@if tools/equiv.sh build/equiv_eco_bad/broken.v $(BUILD)/synth/stages $(RTL_LIST) build/equiv_eco_bad/work \
	    $(BUILD)/synth/$(TOP).v > build/equiv_eco_bad/run.log 2>&1; then \
	    echo "eco-equiv-bad: the netlist without header bit 43 passed"; exit 1; \
	fi
	@grep '^equiv: ' build/equiv_eco_bad/run.log | tail -3
	@grep -q 'equiv: FAIL, the last netlist against the synthesized one' build/equiv_eco_bad/run.log && \
	    echo "eco-equiv-bad: the netlist without header bit 43 failed against the patched synthesis, as it must"

# The CI check of the ECO stage on a copy of its figures with three router violations and a setup miss, which must
# fail on those two items
eco-check-bad: final
	@mkdir -p build/eco_bad/reports build/eco_bad/logs
	sed -e 's/^router_violations .*/router_violations 3/' -e 's/^setup_slack_ns .*/setup_slack_ns -0.010/' \
	    $(BUILD)/reports/functional_eco_slews.figures > build/eco_bad/reports/functional_eco_slews.figures
	cp $(BUILD)/logs/functional_eco_slews.log build/eco_bad/logs/
	@if tclsh flow/eco_check.tcl build/eco_bad signoff/pending $(TOP) functional_eco_slews > build/eco_bad/run.log 2>&1; then \
	    echo "eco-check-bad: the broken figures passed"; exit 1; \
	fi
	@grep '^FAIL' build/eco_bad/run.log
	@[ "$$(grep -c '^FAIL' build/eco_bad/run.log)" -eq 2 ] && \
	    grep -q '^FAIL dowitcher:routing: router_violations 3' build/eco_bad/run.log && \
	    grep -q '^FAIL dowitcher:slack:setup/func/slow: setup_slack_ns -0.010' build/eco_bad/run.log && \
	    echo "eco-check-bad: failed on the router violations and the setup miss alone, as it must"

endif
