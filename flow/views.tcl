# Dowitcher hand-off views

source [file join [file dirname [info script]] lib.tcl]
set corner $::env(VIEW_CORNER)
flow_open final [list $corner]
file mkdir $build_dir/views

# Models count the clock port's own drive, not that of the driver in the constraints.
set_drive 0 [all_inputs]

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/views/${design_top}_$corner.spef
write_timing_model -corner $corner -library_name ${design_top}_$corner $build_dir/views/${design_top}_$corner.lib
flow_note "views: timing model and parasitics at $corner"

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_top.lef
    write_verilog -remove_cells {sg13g2_fill_*} $build_dir/views/$design_top.v
    write_sdc -map_hpins $build_dir/views/$design_top.sdc
    flow_note "views: abstract, netlist and constraints"
}
