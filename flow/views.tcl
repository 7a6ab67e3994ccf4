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

# Time the model from the sign-off's parasitics of the corner, which go out with it
# The flow's own extraction put some scan port arcs 6% away from the signed-off timing.
set spef_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set spef $build_dir/views/${design_top}_$corner.spef
file copy -force $::env(VIEW_SPEF_DIR)/[dict get $spef_names $corner].spef $spef
read_spef $spef
write_timing_model -corner $corner -library_name ${design_top}_$corner $build_dir/views/${design_top}_$corner.lib
flow_note "views: timing model and parasitics at $corner"

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_top.lef
    write_verilog -remove_cells {sg13g2_fill_*} $build_dir/views/$design_top.v
    write_sdc -map_hpins $build_dir/views/$design_top.sdc
    flow_note "views: abstract, netlist and constraints"
}
