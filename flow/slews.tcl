# Dowitcher slew ECO on the routed design

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock.tcl]

# Rounds
# The first round starts from the timing ECO. New routes leave a few pins over the limit, and a round cannot extract
# its own routes and go on, as extraction drops the router's patches from the database, so a second round in a
# session of its own repairs those. A second timing ECO then wins back the sign-off's setup, and a third round
# repairs what that changed. The third round's new routes can again leave a net just over the limit (7 pins at
# 0.61 ns in run r104), so a fourth round takes those, and does nothing where none is left.
set round $::env(FLOW_SLEWS_ROUND)
set from [dict get {1 eco 2 slews_1 3 eco_2 4 slews_3} $round]
set stage [dict get {1 slews_1 2 slews_2 3 slews_3 4 slews} $round]
flow_open $from
read_sdc constraints/transition.sdc

# Time the routed design, slow on the kit's maximum rules
# Both extractions come from the routed wires of the stage before, so every net has parasitics of the layout that
# opens here.
flow_read_spef $build_dir/$from.spef

# Memory clock leads on the routed wires, in the last round
# The tree balances each memory group on estimates, which read the slot groups' lead on the maximum rules 0.06 to
# 0.13 ns short of the routed wires (slot SRAMs 2 and 3 at 0.916 ns against 0.9 ns in run r106). Here each group is
# timed on both extractions of the routed wires, and a group over the aim on the maximum rules takes a pair of
# inverters (about 0.07 ns) or a delay cell (about 0.13 ns) in front of its branch buffer, while its lead on the
# sign-off-like extraction keeps the lower aim.
set memory_cells 0
if {$round == 4} {
    set lead_groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^memory_clock_([a-z]+_[0-9]+)_buffer$} [$inst getName] -> group]} continue
        set pins {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
        dict set lead_groups $group [list $inst $pins]
    }
    set mean [dict get [clock_insertion clk_core slow] mean]
    set fitted_leads {}
    dict for {group item} $lead_groups {
        dict set fitted_leads $group [clock_lead [lindex $item 1] $mean slow]
    }
}
read_spef -corner slow $build_dir/${from}_max.spef
if {$round == 4} {
    set lead_aim {0.62 0.87}
    set mean [dict get [clock_insertion clk_core slow] mean]
    dict for {group item} $lead_groups {
        lassign $item branch pins
        set fitted [tcl::mathfunc::min {*}[dict get $fitted_leads $group]]
        set maximum [tcl::mathfunc::max {*}[clock_lead $pins $mean slow]]
        flow_note [format "%s: memory group %s leads by %.3f ns on the sign-off-like extraction and %.3f ns on the maximum rules" \
            $stage $group $fitted $maximum]
        set over [expr {$maximum - [lindex $lead_aim 1]}]
        set room [expr {$fitted - [lindex $lead_aim 0]}]
        if {$over <= 0} continue
        # The tree's cells are dont_touch, so the branch is opened for its new input and closed again with the new cells.
        set added {}
        $branch setDoNotTouch 0
        if {$over > 0.07 && $room >= 0.13} {
            lappend added [clock_delay_before $branch sg13g2_buf_4 memory_clock_${group}_routed_delay]
        } elseif {$room >= 0.07} {
            lappend added [clock_delay_before $branch sg13g2_inv_4 memory_clock_${group}_routed_pair_a]
            lappend added [clock_delay_before [lindex $added 0] sg13g2_inv_4 memory_clock_${group}_routed_pair_b]
        } else {
            flow_note "$stage: memory group $group has no room for a delay"
        }
        foreach inst [concat $branch $added] { $inst setDoNotTouch 1 }
        incr memory_cells [llength $added]
        if {[llength $added]} { flow_note "$stage: memory group $group delayed on the routed wires" }
    }
}
flow_figure $stage memory_cells_added $memory_cells
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/${stage}_start.electrical.txt
set slews [sta::max_slew_violation_count]
flow_figure $stage start_slew_violations $slews
flow_note "$stage: $slews pins over their transition limit on the maximum rules"

# Buffers and inverters behind tie cells that are too small for their load on the maximum rules
# The timer holds a tie cell's net constant and times no edge on it or behind it, so the slew repair passes over
# the trees of buffers and inverters that feed tied pins, while the sign-off judges each by its load (81 pins up to
# 0.806 ns at slow in run r74). Each cell takes the smallest size of its kind whose edge at slow stays within the
# limit less 10% at its load, for an input edge at that value too, from the slow Liberty.
set tie_tree_loads {
    buf {sg13g2_buf_1 0.084 sg13g2_buf_2 0.168 sg13g2_buf_4 0.334 sg13g2_buf_8 0.672 sg13g2_buf_16 1.340}
    inv {sg13g2_inv_1 0.075 sg13g2_inv_2 0.150 sg13g2_inv_4 0.300 sg13g2_inv_8 0.600 sg13g2_inv_16 1.195}
}
proc slews_tie_buffers {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
    }
    set small {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} continue
            set sizes [dict get $::tie_tree_loads $kind]
            if {![dict exists $sizes $master]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend nets [$output getNet]
                set load [get_property [get_nets [[$output getNet] getName]] capacitance]
                set size [lindex $sizes end-1]
                foreach {cell most} $sizes {
                    if {$load <= $most} { set size $cell; break }
                }
                if {[lsearch [dict keys $sizes] $size] > [lsearch [dict keys $sizes] $master]} {
                    lappend small $inst $size
                }
            }
        }
    }
    return $small
}
set tie_buffers [slews_tie_buffers]
flow_figure $stage tie_tree_cells_sized [expr {[llength $tie_buffers] / 2}]
flow_note "$stage: [expr {[llength $tie_buffers] / 2}] cells behind tie cells too small for their load"

# Cells on the clock nets, which legalization leaves in place
# The clock distribution is that of release 1.2 and meets its limits on the maximum rules with 30 ps to spare, so
# the cells that the repair adds and sizes move round the tree's cells and the registers.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend clock_cells $inst }
    }
}
set clock_cells [lsort -unique $clock_cells]
flow_note "$stage: [llength $clock_cells] cells on clock nets held in place"

# Clock cells on the routed wires, in the last round
# The tree's edge repairs work on estimates and on the global routes, and detailed routing can take a leaf past
# the clock limit on the maximum rules (15 register clock pins at 0.254 ns in run r104). Each clock cell whose net
# has a pin over the aim on this extraction steps up one size where it stands.
set clock_sized 0
if {$round == 4} {
    set clock_sized [clock_repair_slews [expr {$clock_slew_limit - 0.01}]]
}
flow_figure $stage clock_cells_sized $clock_sized
flow_note "$stage: $clock_sized clock cells sized up"

# Repair the slews and then the hold that the stronger cells take
# The repair keeps 5% of each limit in hand for the detours of the new routes, which left 133 pins up to 0.66 ns
# with none kept (run r73); the second round takes the rest.
set slew_repair_margin 5
# Hold repair may break setup on the maximum rules, since the sign-off's setup at slow has the room.
if {$slews || [llength $tie_buffers] || $clock_sized || $memory_cells} {
    remove_fillers
    global_route -start_incremental
    foreach {inst size} $tie_buffers {
        $inst swapMaster [[ord::get_db] findMaster $size]
    }
    flow_estimate_data none
    repair_design -slew_margin $slew_repair_margin
    repair_timing -hold -hold_margin $routed_hold_margin -allow_setup_violations
    foreach inst $clock_cells { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $clock_cells { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build_dir/reports/$stage.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    flow_note "$stage: repaired and routed again"
} else {
    flow_note "$stage: no pin or tie buffer over its limit, nothing to repair"
}
detailed_route -check_only -output_drc $build_dir/reports/$stage.check.drc
flow_figure $stage router_violations [flow_count_violations $build_dir/reports/$stage.check.drc]
flow_checks $stage
flow_save $stage

# Timing on the extraction that the sign-off's follows
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/$stage.spef
flow_read_spef $build_dir/$stage.spef
lassign [flow_report_timing $stage] setup tns hold
flow_figure $stage setup_slack_ns $setup
flow_figure $stage tns_ns $tns
flow_figure $stage hold_slack_ns $hold

# Timing on the kit's maximum rules at slow and least rules at fast
extract_parasitics -ext_model_file $max_rules
write_spef $build_dir/${stage}_max.spef
read_spef -corner slow $build_dir/${stage}_max.spef
extract_parasitics -ext_model_file $min_rules
write_spef $build_dir/${stage}_min.spef
read_spef -corner fast $build_dir/${stage}_min.spef
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$stage.electrical_rules.txt
flow_figure $stage slew_violations_rules [sta::max_slew_violation_count]
lassign [flow_report_timing ${stage}_rules] setup tns hold
flow_figure $stage setup_slack_ns_maximum $setup
flow_figure $stage hold_slack_ns_minimum $hold
