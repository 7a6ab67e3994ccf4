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

# Cells the steps may not use
# Scan flops and clock gates enter only where the scan swap or the RTL put them.
set dont_use_cells {sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Wire values of the kit's fitted table, per um
set layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set signal_wire_rc {2.07259E-03 1.73072E-04}
set clock_wire_rc {2.48603E-03 1.44812E-04}

# Timing margins of the repairs
set setup_margin 0.0
set hold_margin 0.1

# Floorplan
set bus_channel_um 130.0
