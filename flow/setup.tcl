# Dowitcher block setup

set design_top dowitcher
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# A view of the kit: the flow platform's copy, which the sign-off reads too, else the kit's own
# The platform's Liberty of the single-port SRAM gives its output load limit as a string in farads, so the
# macros' Liberty comes from the kit itself.
proc kit_view {kind name} {
    set copy $::platform_dir/$kind/$name
    if {[file exists $copy] && !($kind eq "lib" && [string match RM_IHPSG13_* $name])} { return $copy }
    set library [expr {[string match RM_IHPSG13_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit_ref/$library/$kind/$name
}

# Views
set engine_memory RM_IHPSG13_2P_256x32_c2_bm_bist
set slot_memory RM_IHPSG13_1P_256x48_c2_bm_bist
set memories [list $engine_memory $slot_memory]
set tech_lef [kit_view lef sg13g2_tech.lef]
set cell_lef [kit_view lef sg13g2_stdcell.lef]
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
set rc_rules $kit_tech/librelane/openrcx/IHP_rcx_patterns.rules
set max_rules $kit_tech/librelane/openrcx/ihp-sg13g2.max.magic.rules
set min_rules $kit_tech/librelane/openrcx/ihp-sg13g2.min.magic.rules

# Cells the steps may not use
# Scan flops and clock gates enter only where the scan swap or the RTL put them.
set dont_use_cells {sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Wire values per um at the typical corner, fitted to the sign-off's parasitics
# scripts/rc_correlate.py fitted them over the 128,383 routed nets of run r08. The platform's table put two to
# twelve times the resistance on each layer, because its via resistance was folded into the layers. The wire
# values for placement spread the 20 ohm of each via over the length, since placement estimates count no vias.
set layer_rc {
    Metal1 6.92414E-04 1.16767E-04
    Metal2 4.39107E-04 1.43861E-04
    Metal3 4.43240E-04 1.63632E-04
    Metal4 4.35477E-04 1.48094E-04
    Metal5 4.40571E-04 1.26721E-04
}
set signal_wire_rc {3.26489E-03 1.50255E-04}
set clock_wire_rc {3.55311E-03 1.21142E-04}

# Capacitance of each corner against typical, as the sign-off scales its extraction
set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}

# Timing margins of the repairs
# Ahead of routing, hold keeps 0.1 ns for the SRAM inputs, whose hold grows with the wires that routing adds. On
# the fitted wire values the routed flow reads setup 29 to 98 ps worse than the sign-off, and hold 5 to 10 ps
# better inside the block and 50 to 70 ps better at the input ports (runs r20 and r25). The routed repair keeps
# 0.3 ns of setup and 0.1 ns of hold, since with 0.05 ns the sign-off read +0.038 ns of hold at scan_out[15] on
# the 1.2 tree (run r41).
set setup_margin 0.03
set hold_margin 0.1
set routed_setup_margin 0.3
set routed_hold_margin 0.1

# Floorplan
set bus_channel_um 130.0

# Clock distribution
# The kit's maximum extraction rules have 1.18 times the sheet resistance of the rules that the sign-off reads,
# and gave 2.26 times the wire capacitance of the sign-off's own extraction at slow over the 3,451 clock nets of
# run r28. The tree is built and balanced on both sets of values.
set max_rules_scale {resistance 1.18 capacitance 2.26}
set clock_slew_limit 0.25

# Data paths on the kit's maximum extraction rules
# On run r58's layout the maximum rules gave 2.57 times the sign-off's wire capacitance at slow over all 130,961
# nets, nearly the same on short and long nets (run r68). Nets that the slew ECO adds take these values at slow
# (specification, data path electrical rules).
set max_rules_data_scale {resistance 1.18 capacitance 2.57}
