# Dowitcher hand-off views

source [file join [file dirname [info script]] lib.tcl]
set corner $::env(VIEW_CORNER)
# Leave out the driver that the constraints give every input
# A timing model would otherwise carry that driver's delay in every arc of the clock port.
# The constraints are read inside the timer's namespace, so its own command is the one to replace.
rename ::sta::set_driving_cell ::sta::constraints_set_driving_cell
proc ::sta::set_driving_cell {args} {}
flow_open final [list $corner]
rename ::sta::set_driving_cell {}
rename ::sta::constraints_set_driving_cell ::sta::set_driving_cell
file mkdir $build_dir/views

# Time the model from the parasitics as written
# The extractor's own values give the model a clock tree 0.1 ns longer than a timer that reads the SPEF.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/views/${design_top}_$corner.spef
read_spef $build_dir/views/${design_top}_$corner.spef
write_timing_model -corner $corner -library_name ${design_top}_$corner $build_dir/views/${design_top}_$corner.lib
flow_note "views: timing model and parasitics at $corner"

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_top.lef
    write_verilog -remove_cells {sg13g2_fill_*} $build_dir/views/$design_top.v
    write_sdc -map_hpins $build_dir/views/$design_top.sdc
    flow_note "views: abstract, netlist and constraints"
}
