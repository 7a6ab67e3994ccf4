# Dowitcher routing

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock.tcl]
flow_open cts

# Global route
# Metal2 and Metal3 take most pin access, so they get the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt
flow_figure route overflow [flow_count_violations $build_dir/reports/route.congestion.rpt]
estimate_parasitics -global_routing
lassign [flow_report_timing global_route] setup tns hold
flow_figure route global_setup_slack_ns $setup

# Repair hold on global routes
# Setup waits for the routed wires, since the global routes read it 0.6 ns worse than extraction did on the same
# netlist (run r20), and repairs against them grew the cells by 2%.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# Repair clock edges on the global routes with the maximum rules' wire values
# The tree was sized on placement estimates, which miss the routes' detours; a clock cell whose pins are over
# the aim on the routes steps up a size. The aim leaves 30 ps below the transition limit for the extraction.
set routed_clock_slew_aim [expr {$clock_slew_limit - 0.03}]
for {set round 1} {$round <= 3} {incr round} {
    clock_estimate maximum global_routing
    set count [clock_repair_slews $routed_clock_slew_aim]
    flow_note "route: round $round of the clock edge repair on the global routes sized up $count clock cells"
    if {!$count} break
}
clock_estimate fitted global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lassign [flow_report_timing global_repaired] setup tns hold

# Fill before detailed routing
# Fill cells only: decap cells break Metal1 spacing here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Detailed route
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
detailed_route -output_drc $build_dir/reports/route.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
detailed_route -check_only -output_drc $build_dir/reports/route.check.drc
set violations [flow_count_violations $build_dir/reports/route.check.drc]
flow_figure route router_violations $violations
flow_note "route: $violations router violations"
flow_checks route
flow_save route

# Timing on extracted wires, whose parasitics the ECO reads again
# The kit's rules give typical capacitance, which each corner scales as the sign-off does.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
flow_read_spef $build_dir/route.spef
lassign [flow_report_timing route] setup tns hold
flow_figure route setup_slack_ns $setup
flow_figure route tns_ns $tns
flow_figure route hold_slack_ns $hold
