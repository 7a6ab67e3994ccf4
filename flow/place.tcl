# Dowitcher placement

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]
flow_open floorplan

# Buffers at the ports
buffer_ports

# First placement, for the stitch by place
set density 0.60
global_placement -density $density -skip_io
flow_note "place: first global placement done"
scan_stitch

# Timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $density
flow_note "place: timing-driven placement done"

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

lassign [flow_report_timing placed] setup tns hold
flow_figure placed setup_slack_ns $setup
flow_figure placed tns_ns $tns
flow_figure placed hold_slack_ns $hold
set utilization [expr {([flow_cell_area] + [flow_macro_area]) / [flow_core_area]}]
flow_figure placed utilization [format %.4f $utilization]
flow_figure placed cell_area_um2 [format %.0f [flow_cell_area]]
flow_note [format "place: utilization %.1f%%" [expr {100 * $utilization}]]
regions_report placed
flow_save placed
