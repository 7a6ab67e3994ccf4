# Dowitcher functional ECO: slew rounds and final database

source [file join [file dirname [info script]] lib.tcl]

# Rounds
# As in the release's slew rounds, new routes leave a few pins over the limit, and a round cannot extract its own
# routes and go on, so a second round in a session of its own repairs those and writes the final database.
set from $::env(FLOW_ECO_SLEWS_FROM)
set stage $::env(FLOW_ECO_SLEWS_STAGE)
set last [expr {$stage eq "functional_eco_slews"}]

# Open the routed ECO
flow_open $from
read_sdc constraints/transition.sdc
set block [ord::get_db_block]

# Time it, slow on the kit's maximum rules
flow_read_spef $build_dir/$from.spef
read_spef -corner slow $build_dir/${from}_max.spef
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/${stage}_start.electrical.txt
set slews [sta::max_slew_violation_count]
flow_figure $stage start_slew_violations $slews
flow_note "$stage: $slews pins over their transition limit on the maximum rules"

# Read the new cells and the changed nets of the rounds before
set new_names {}
set channel [open $build_dir/reports/$from.cells.txt]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "added"} { dict set new_names [lindex $line 1] 1 }
}
close $channel
set touched {}
set channel [open $build_dir/reports/$from.nets.txt]
while {[gets $channel line] >= 0} { dict set touched $line 1 }
close $channel

# Repair the slews and hold with buffers alone
# Start cells are dont_touch, so that no start cell is sized or moved. Nets that the ECO left alone may take buffers
# too, because new wires beside them add coupling: in run r94 a net with the release's wires read 0.053 pF on the
# maximum rules against 0.029 pF before, and 133 pins went over the limit. The repair keeps 5% of each limit in hand
# for the detours of the new routes.
set kept_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend kept_insts $inst
    }
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set before_new $new_names
if {$slews} {
    remove_fillers
    global_route -start_incremental
    foreach inst $kept_insts { $inst setDoNotTouch 1 }
    flow_estimate_data none
    repair_design -slew_margin 5
    repair_timing -hold -hold_margin $routed_hold_margin -allow_setup_violations
    foreach inst $kept_insts { $inst setDoNotTouch 0 }

    # Legalize the buffers alone, every other cell locked
    set status {}
    foreach inst $kept_insts {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
    }

    # Route the nets of the new buffers again
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr added
        dict set new_names [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] 1
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    flow_note "$stage: $added buffers added"

    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build_dir/reports/$stage.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
} else {
    flow_note "$stage: no pin over its limit, nothing to repair"
}
detailed_route -check_only -output_drc $build_dir/reports/$stage.check.drc
flow_figure $stage router_violations [flow_count_violations $build_dir/reports/$stage.check.drc]
flow_figure $stage nets_rerouted [dict size $touched]
flow_figure $stage cells_created [dict size $new_names]

# New cells and changed nets, for the next round and the record
file copy -force $build_dir/reports/$from.cells.txt $build_dir/reports/$stage.cells.txt
set channel [open $build_dir/reports/$stage.cells.txt a]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] && ![dict exists $before_new [$inst getName]]} {
        puts $channel "added [$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel
set channel [open $build_dir/reports/$stage.nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

# The database of a round, or the final database, netlist and checks
check_placement
flow_checks $stage
if {$last} {
    flow_figure $stage antenna_violations [check_antennas -report_file $build_dir/reports/$stage.antenna.rpt]
    file mkdir $build_dir/final
    write_verilog -remove_cells {sg13g2_fill_*} $build_dir/final/$design_top.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $build_dir/final/${design_top}_power.v
    flow_save final $build_dir/final/$design_top
    set spef $build_dir/final/$design_top
} else {
    flow_save $stage
    set spef $build_dir/$stage
}

# Timing on the flow's extraction, and on the kit's maximum rules
extract_parasitics -ext_model_file $rc_rules
write_spef $spef.spef
flow_read_spef $spef.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/$stage.electrical.txt
lassign [flow_report_timing $stage] setup tns hold
flow_figure $stage setup_slack_ns $setup
flow_figure $stage hold_slack_ns $hold
extract_parasitics -ext_model_file $max_rules
write_spef ${spef}_max.spef
read_spef -corner slow ${spef}_max.spef
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$stage.electrical_rules.txt
flow_figure $stage slew_violations_rules [sta::max_slew_violation_count]
lassign [flow_report_timing ${stage}_rules] setup tns hold
flow_figure $stage setup_slack_ns_maximum $setup
