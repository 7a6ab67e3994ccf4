# Dowitcher synthesis

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set kit $::env(KIT_REF)
set platform $::env(KIT_PLATFORM)

# A view of the kit: the flow platform's copy, which the sign-off reads too, else the kit's own
# The platform's Liberty of the single-port SRAM gives its output load limit as a string in farads, so the
# macros' Liberty comes from the kit itself.
proc kit_view {kind name} {
    set copy $::platform/$kind/$name
    if {[file exists $copy] && !($kind eq "lib" && [string match RM_IHPSG13_* $name])} { return $copy }
    set library [expr {[string match RM_IHPSG13_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$name
}

# Libraries, macros last
read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(MACROS) {
    read_liberty [kit_view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach macro $::env(MACROS) {
    read_lef [kit_view lef $macro.lef]
}

# Cells kept for layout
# Scan flops come in by the scan swap after the floorplan, so synthesis maps to plain flops only.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Registers as written
# Register names must match the RTL for the register-by-register checks, and no register may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(THREADS)

set includes {}
foreach folder $::env(SYNTH_INCLUDES) { lappend includes -include $folder }
read_rtl -top $top {*}$includes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
write_netlist -flat $out/$top.v
