# Dowitcher timing ECO on the routed design

source [file join [file dirname [info script]] lib.tcl]
flow_open route

# Time the routed design on the wires that the routing stage extracted
# Extraction in this session would drop the router's patches from the database that is saved.
flow_read_spef $build_dir/route.spef
lassign [flow_report_timing eco_start] setup tns hold

# Repair where the routed design misses or comes within the margins
# The round keeps the placement, reroutes the nets that it touched and checks the router's result again.
if {$setup < $routed_setup_margin || $hold < $routed_hold_margin} {
    remove_fillers
    global_route -start_incremental
    if {$setup < $routed_setup_margin} { repair_timing -setup -setup_margin $routed_setup_margin }
    if {$hold < $routed_hold_margin} { repair_timing -hold -hold_margin $routed_hold_margin }
    detailed_placement
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build_dir/reports/eco.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    flow_note "eco: repaired and routed again"
} else {
    flow_note "eco: routed timing met, nothing to repair"
}
# Route again the nets that the sign-off's routing check found at fault
# The router's own check reads them clean. In run r45 the sign-off read a Metal1 spacing and width fault at the
# patches of two stacked Via1 of _020557_ at (1724.96, 374.01) um, joined on Metal1. A new route on the same layers
# repeats it, so the net is kept off Metal1 but for its pins.
set reroute_nets {_020557_}
set_net_routing -layers Metal2-Metal5 [get_nets $reroute_nets]
global_route -start_incremental
foreach name $reroute_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name to route again" }
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco.reroute.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
flow_note "eco: routed [llength $reroute_nets] nets again"
detailed_route -check_only -output_drc $build_dir/reports/eco.check.drc
flow_figure eco router_violations [flow_count_violations $build_dir/reports/eco.check.drc]
flow_checks eco
flow_save eco
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
flow_read_spef $build_dir/eco.spef
lassign [flow_report_timing eco] setup tns hold
flow_figure eco setup_slack_ns $setup
flow_figure eco tns_ns $tns
flow_figure eco hold_slack_ns $hold

# Extraction on the kit's maximum rules for the slew repair
extract_parasitics -ext_model_file $max_rules
write_spef $build_dir/eco_max.spef
