# Dowitcher final database

source [file join [file dirname [info script]] lib.tcl]
flow_open slews

# Supplies of every cell, fill included
global_connect
check_placement
flow_checks final
flow_figure final antenna_violations [check_antennas -report_file $build_dir/reports/final.antenna.rpt]

# Netlist without fill, and the final database
file mkdir $build_dir/final
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/final/$design_top.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $build_dir/final/${design_top}_power.v
flow_save final $build_dir/final/$design_top

# Electrical limits on extracted wires, with the modes' data transition limit
# The database is written first, as extraction drops the router's patches.
read_sdc constraints/transition.sdc
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final/$design_top.spef
flow_read_spef $build_dir/final/$design_top.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final.electrical.txt
lassign [flow_report_timing final] setup tns hold
flow_figure final setup_slack_ns $setup
flow_figure final hold_slack_ns $hold

