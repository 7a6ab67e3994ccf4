# Dowitcher timing ECO on the routed design

source [file join [file dirname [info script]] lib.tcl]

# Rounds
# The first round follows routing. The second follows the slew ECO's first two rounds, whose buffers on the
# maximum rules' slow nets cost the sign-off's setup, most on the reset tree.
set from [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "route"}]
set stage [expr {[info exists ::env(FLOW_ECO_STAGE)] ? $::env(FLOW_ECO_STAGE) : "eco"}]
flow_open $from

# Time the routed design on the wires that the stage before extracted
# Extraction in this session would drop the router's patches from the database that is saved.
flow_read_spef $build_dir/$from.spef
lassign [flow_report_timing ${stage}_start] setup tns hold

# Repair where the routed design misses or comes within the margins
# The round keeps the placement, reroutes the nets that it touched and checks the router's result again. The second
# round keeps 0.15 ns more of setup in hand for the slew ECO's last round, which took 0.066 ns off a path that
# it had left at 0.302 ns (run r82).
# The first round also moves the crossings' loads off the hold cells of the ring port's registers, and its repair
# then judges the timing after that move (flow/hold_branches.tcl).
set setup_margin_here [expr {$stage eq "eco" ? $routed_setup_margin : $routed_setup_margin + 0.15}]
set move_branches [expr {$stage eq "eco"}]
if {$move_branches || $setup < $setup_margin_here || $hold < $routed_hold_margin} {
    remove_fillers
    global_route -start_incremental
    set branch_nets {}
    if {$move_branches} {
        source [file join [file dirname [info script]] hold_branches.tcl]
        set branch_nets [hold_branches_move]
        lassign [flow_report_timing ${stage}_branches] setup tns hold
    }
    if {$setup < $setup_margin_here} { repair_timing -setup -setup_margin $setup_margin_here }
    if {$hold < $routed_hold_margin} { repair_timing -hold -hold_margin $routed_hold_margin }
    detailed_placement
    # The nets whose pins the move changed are routed anew
    foreach name $branch_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build_dir/reports/$stage.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    flow_note "$stage: repaired and routed again"
} else {
    flow_note "$stage: routed timing met, nothing to repair"
}
# Route again the nets that the sign-off's routing check found at fault
# The router's own check reads them clean. In run r45 the sign-off read a Metal1 spacing and width fault at the
# patches of two stacked Via1 of _020557_ at (1724.96, 374.01) um, joined on Metal1. A new route on the same layers
# repeats it, so the net is kept off Metal1 but for its pins.
# The later round keeps that route.
if {$stage eq "eco"} {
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
}
detailed_route -check_only -output_drc $build_dir/reports/$stage.check.drc
flow_figure $stage router_violations [flow_count_violations $build_dir/reports/$stage.check.drc]
flow_checks $stage
flow_save $stage
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/$stage.spef
flow_read_spef $build_dir/$stage.spef
lassign [flow_report_timing $stage] setup tns hold
flow_figure $stage setup_slack_ns $setup
flow_figure $stage tns_ns $tns
flow_figure $stage hold_slack_ns $hold

# Extraction on the kit's maximum rules for the slew repair
extract_parasitics -ext_model_file $max_rules
write_spef $build_dir/${stage}_max.spef
