# Dowitcher functional ECO on the routed release

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

set start_db $::env(FLOW_ECO_START)
set start_chains $::env(FLOW_ECO_CHAINS)
source $::env(FLOW_ECO_PATCH)

# Open the start database
flow_read_views
read_db $start_db
set ::clock_tree_built 1
flow_set_rc
flow_set_layers
flow_constrain
flow_note "opened $start_db"

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Keep every start cell's place and status, to lock them around legalization
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Nets whose pins change, whose wires are drawn again
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# Create the new nets
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} { error "eco: name $name is taken" }
    odb::dbNet_create $block $name
}

# Create the copied gates, unplaced for now
set new_insts {}
foreach gate $eco_gates {
    lassign $gate name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { error "eco: name $name is taken" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
}

# Create the new registers as scan flops
# Clock and scan pins are joined after placement, to the tree leaf and chain nearest to each.
set new_registers {}
set siblings_of {}
foreach register $eco_registers {
    lassign $register name master_name pins siblings
    if {![dict exists $scan_twins $master_name]} { error "eco: no scan twin of $master_name" }
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { error "eco: name $name is taken" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
    lappend new_registers $inst
    dict set siblings_of $name $siblings
}
flow_note "eco: [llength $eco_gates] gates and [llength $eco_registers] registers created"

# Hand each start net that takes the change to the changed logic
# The start net keeps its loads and wires. Its old driver gives way to a buffer of the same drive strength, placed
# where that driver stood and fed from the changed logic, and is swept below once it drives nothing.
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set index 0
foreach substitution $eco_substitutions {
    lassign $substitution old_name new_name
    set old [find_net $old_name]
    set new [find_net $new_name]
    if {[llength [$old getBTerms]]} { error "eco: $old_name drives a port" }
    set driver ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "eco: $old_name has no driver" }
    set cell [$driver getInst]
    if {[dict exists $new_names [$cell getName]]} { error "eco: $old_name is handed over twice" }
    set strength 2
    regexp {_([0-9]+)$} [[$cell getMaster] getName] -> strength
    if {$strength ni {1 2 4 8 16}} { set strength 2 }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_$strength] eco_driver_$index]

    # The copied logic reads the old value, which stays with the old driver on a net of its own
    set readers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { lappend readers $iterm }
    }
    $driver disconnect
    if {[llength $readers]} {
        set kept [odb::dbNet_create $block eco_old_$index]
        $driver connect $kept
        foreach iterm $readers {
            $iterm disconnect
            $iterm connect $kept
        }
        touch $kept
    }
    [$buffer findITerm A] connect $new
    [$buffer findITerm X] connect $old
    $buffer setLocation {*}[$cell getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set new_names [$buffer getName] 1
    touch $old
    touch $new
    incr index
}
flow_note "eco: $index start nets handed to the changed logic"

# Move the changed register pins to their new cones
foreach change $eco_reconnect {
    lassign $change inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}
flow_note "eco: [llength $eco_reconnect] register pins moved"

# Sweep the logic that no longer drives anything
# Antenna diodes read no signal, so a net with only diodes left is dead, and its diodes go with its driver.
set removed {}
proc signal_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    return $count
}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
        if {![llength $outputs]} continue
        if {[string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} continue
        set dead 1
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_loads $net]} { set dead 0; break }
        }
        if {!$dead} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            touch $net
            if {[signal_loads $net] == 0} {
                foreach iterm [$net getITerms] {
                    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                        lappend removed [[$iterm getInst] getName]
                        odb::dbInst_destroy [$iterm getInst]
                    }
                }
            }
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}
# A copied gate that the substitutions left without loads is swept too, and is not counted as removed
set kept_new {}
foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend kept_new $inst }
}
set new_insts $kept_new
set removed [lmap name $removed { expr {[dict exists $new_names $name] ? [continue] : $name} }]
flow_note "eco: [llength $removed] dead start cells swept"

# Place each new cell at the middle of the placed cells that it connects to
# A cell joined only to other new cells takes their places in a later round.
set unplaced [lmap inst $new_insts { expr {[$inst isPlaced] ? [continue] : $inst} }]
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
    set still {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || ![$cell isPlaced]} continue
                set box [$cell getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} { lappend still $inst; continue }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $still
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells have no placed neighbour" }

# Join each new register to a clock leaf of its siblings that has room, and move it beside that leaf's buffer
# A leaf keeps the tree's fanout limit of 8, and the leaf chosen is the one whose sinks lie nearest the register's
# place by its data, so that the tree is left as it is and only data wires grow. Placed beside the leaf's sinks, a
# register drew a long leaf wire whose clock pin slew reached 0.248 ns at slow on the kit's maximum rules, against the
# 0.25 ns limit (run r94). A leaf that also feeds a clock gate is passed over, because a new load there delays the
# gated registers.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc clock_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set leaves {}
    foreach name [dict get $siblings_of [$inst getName]] {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} { error "eco: no register $name" }
        dict set leaves [[[$sibling findITerm CLK] getNet] getName] 1
    }
    set best ""
    foreach leaf_name [dict keys $leaves] {
        set leaf [$block findNet $leaf_name]
        if {[clock_loads $leaf] >= 8} continue
        set registers_only 1
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                set registers_only 0
            }
        }
        if {!$registers_only} continue
        set xs {}
        set ys {}
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            lappend xs $sink_x
            lappend ys $sink_y
        }
        set leaf_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set leaf_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $leaf $leaf_x $leaf_y] }
    }
    if {$best eq ""} { error "eco: no clock leaf with room for [$inst getName]" }
    lassign $best gap leaf leaf_x leaf_y
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] leaf_x leaf_y }
    }
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    $inst setLocation $leaf_x $leaf_y
    set nearest ""
    foreach iterm [$leaf getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst || ![$iterm isInputSignal] || [$sink findITerm SCE] eq "NULL"} continue
        if {$nearest eq "" || [distance $inst $sink] < [distance $inst $nearest]} { set nearest $sink }
    }
    if {$nearest eq ""} { error "eco: no scan flop on [$leaf getName]" }
    set enable [[$nearest findITerm SCE] getNet]
    [$inst findITerm SCE] connect $enable
    touch $enable
    flow_note "eco: [$inst getName] clocked from [$leaf getName], moved [format %.1f [flow_um $gap]] um from its data"
}

# Give each new register's tied pins a tie cell of their own beside it
# A tie net is held constant, so no repair judges its wire, and a shared tie cell far away would drive a long one.
set ties 0
foreach inst $new_registers {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        set tie [odb::dbInst_create $block [$driver getMaster] eco_tie_$ties]
        set net [odb::dbNet_create $block eco_tie_net_$ties]
        incr ties
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        foreach output [$tie getITerms] {
            if {[$output isOutputSignal]} { $output connect $net }
        }
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        lappend new_insts $tie
        touch $net
    }
}
flow_note "eco: $ties tie cells placed beside the new registers"

# Legalize the new cells alone, with every start cell locked
proc lock_start_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus [expr {$status eq "locked" ? "LOCKED" : [dict get $::start_status [$inst getName]]}]
        }
    }
}
lock_start_cells locked
detailed_placement
lock_start_cells start
flow_note "eco: new cells legalized"

# Walk the start chains, from the report of the start database
proc scan_next {inst} {
    set pending [list [[$inst findITerm Q] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$cell getMaster] getName]
            if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} { return $cell }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [[$cell findITerm X] getNet]
            }
            if {$pin eq "A" && [string match sg13g2_inv* $master]} {
                lappend pending [[$cell findITerm Y] getNet]
            }
        }
    }
    return ""
}
set chain_of {}
set chain_rows {}
set channel [open $start_chains]
gets $channel header
while {[gets $channel line] >= 0} {
    lassign $line chain clock length first last
    set inst [$block findInst $first]
    if {$inst eq "NULL"} { error "eco: no first flop $first of chain $chain" }
    set count 0
    while {$inst ne ""} {
        dict set chain_of [$inst getName] $chain
        incr count
        set inst [scan_next $inst]
    }
    if {$count != $length} { error "eco: chain $chain has $count flops, its report $length" }
    dict set chain_rows $chain [list $clock $length $first $last]
}
close $channel

# Insert each new register into the chain of its nearest core flop, ahead of that flop
foreach inst $new_registers {
    set best ""
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $inst || ![dict exists $chain_of [$flop getName]]} continue
        set gap [distance $inst $flop]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $flop] }
    }
    if {$best eq ""} { error "eco: no chained flop on the clock leaf of [$inst getName]" }
    set next [lindex $best 1]
    set chain [dict get $chain_of [$next getName]]
    set scan_in [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    touch $scan_in
    dict set chain_of [$inst getName] $chain
    lassign [dict get $chain_rows $chain] clock length first last
    if {$first eq [$next getName]} { set first [$inst getName] }
    dict set chain_rows $chain [list $clock [expr {$length + 1}] $first $last]
    flow_note "eco: [$inst getName] joins chain $chain ahead of [$next getName]"
}
set channel [open $::build_dir/reports/scan_chains.txt w]
puts $channel "chain clock length first last"
foreach chain [lsort -integer [dict keys $chain_rows]] {
    puts $channel "$chain [dict get $chain_rows $chain]"
}
close $channel

# Supplies of the new cells
global_connect

# Repair the new nets alone: every start cell and every untouched start net is left as it is
# Slews are repaired here on the placement's estimate of the kit's maximum rules, and again on the routed wires in the
# slew round.
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set kept_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} { lappend kept_insts $inst }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    lappend kept_nets $net
}
foreach inst $kept_insts { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }
flow_estimate_data placement
repair_design
flow_set_rc
estimate_parasitics -placement
repair_timing -hold -hold_margin $routed_hold_margin
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_insts { $inst setDoNotTouch 0 }

# Count the repair's buffers as new cells, and drop the new tie cells that it merged into a neighbour
set new_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    lappend new_insts $inst
    if {![dict exists $new_names [$inst getName]]} {
        dict set new_names [$inst getName] 1
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
lock_start_cells locked
detailed_placement
lock_start_cells start
global_connect

# Route the changed nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        dict set touched [$net getName] 1
    }
}
flow_note "eco: [dict size $touched] nets to route"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build_dir/reports/functional_eco.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
detailed_route -check_only -output_drc $build_dir/reports/functional_eco.check.drc
flow_figure functional_eco router_violations [flow_count_violations $build_dir/reports/functional_eco.check.drc]
flow_figure functional_eco nets_rerouted [dict size $touched]
flow_figure functional_eco cells_swept [llength $removed]
flow_figure functional_eco cells_created [llength $new_insts]

# Changed cells and nets, for the record and the slew round
set channel [open $::build_dir/reports/functional_eco.cells.txt w]
foreach name $removed { puts $channel "removed $name" }
foreach inst $new_insts { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
close $channel
set channel [open $::build_dir/reports/functional_eco.nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

flow_checks functional_eco
flow_save functional_eco

# Extractions for the slew round: the flow's rules and the kit's maximum rules
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/functional_eco.spef
flow_read_spef $build_dir/functional_eco.spef
lassign [flow_report_timing functional_eco] setup tns hold
flow_figure functional_eco setup_slack_ns $setup
flow_figure functional_eco hold_slack_ns $hold
extract_parasitics -ext_model_file $max_rules
write_spef $build_dir/functional_eco_max.spef
