# Dowitcher final database

source [file join [file dirname [info script]] lib.tcl]
flow_open eco

# Supplies of every cell, fill included
global_connect
check_placement
flow_checks final
check_antennas -report_file $build_dir/reports/final.antenna.rpt

# Netlist without fill, and the final database
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $build_dir/final_power.v
flow_save final
