# Dowitcher clock tree

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock.tcl]
flow_open placed

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [flow_um [$die xMax]]
set die_height [flow_um [$die yMax]]

# Take the memory clock pins off the tree
# They get branches of their own from the trunk, ahead of the registers.
set memory_pins [clock_memory_pins]
foreach {iterm net} $memory_pins { $iterm disconnect }
flow_note "cts: [expr {[llength $memory_pins] / 2}] memory clock pins taken off the tree"

# Copy each clock gate into the tap regions of its registers
set port_net [[$block findBTerm clk_core] getNet]
set gate_copies {}
foreach gate [clock_gates] {
    if {[[$gate findITerm CLK] getNet] ne $port_net} {
        error "cts: clock gate [$gate getName] is not clocked from the pin"
    }
    lappend gate_copies {*}[clock_gate_copies $gate]
}
flow_note "cts: [llength [clock_gates]] clock gates, [llength $gate_copies] of them copies for their tap regions"
detailed_placement

# Trunk rule
# Trunk nets run on Metal4 and Metal5 at twice the width and spacing, which halves their resistance and
# coupling.
set trunk_layers Metal4-Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# H-tree trunk of clk_core
# Each node has one sg13g2_inv_16 for each branch that leaves it, so that every path from the pin to a tap passes
# the same six inverters and the same wire. The tree builder's root buffer of each tap's leaf tree is the tap.
set trunk_cell sg13g2_inv_16
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name input x y} {
    set cell [clock_buffer clock_trunk_$name $::trunk_cell [flow_dbu $x] [flow_dbu $y] $input]
    lappend ::trunk_cells $cell
    lappend ::trunk_nets clock_trunk_$name
    return [$::block findNet clock_trunk_$name]
}
set middle [expr {$die_height / 2}]
set root [trunk_buffer root $port_net 10.0 $middle]
set spine [trunk_buffer spine $root [expr {$die_width / 4}] $middle]
foreach arm {0 1} {
    set centre [trunk_buffer centre_$arm $spine [expr {$die_width / 2 - 10.0 + 20.0 * $arm}] $middle]
    set arm_x [expr {(1 + 2 * $arm) * $die_width / 4}]
    foreach half {0 1} {
        set arm_net [trunk_buffer arm_${arm}_$half $centre [expr {$arm_x - 10.0 + 20.0 * $half}] $middle]
        set half_y [expr {(1 + 2 * $half) * $die_height / 4}]
        foreach side {0 1} {
            set column [expr {2 * $arm + $side}]
            set quarter [trunk_buffer quarter_${column}_$half $arm_net [expr {$arm_x - 10.0 + 20.0 * $side}] $half_y]
            set column_x [expr {(1 + 2 * $column) * $die_width / 8}]
            foreach part {0 1} {
                set row [expr {2 * $half + $part}]
                trunk_buffer tap_${column}_$row $quarter [expr {$column_x - 10.0 + 20.0 * $part}] $half_y
            }
        }
    }
}

# Registers and clock gates to the tap of their region
# Within the slot buffer stack's width each band between its SRAMs has a tap of its own, an inverter beside the
# region's on the same node, so that no tree net has to wind round an SRAM.
set tap_loads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clock_trunk_root_buffer"} continue
    lassign [clock_centre [$iterm getInst]] x y
    set group [clock_group $x $y]
    set tap clock_trunk_tap_$group
    if {[$block findNet $tap] eq "NULL"} {
        set region_tap [$block findInst clock_trunk_tap_[join [clock_region $x $y] _]_buffer]
        lassign [$region_tap getLocation] tap_x tap_y
        trunk_buffer tap_$group [[$region_tap findITerm A] getNet] [flow_um $tap_x] \
            [expr {[flow_um $tap_y] + 3.78 * (1 + [clock_band $x $y])}]
    }
    $iterm disconnect
    $iterm connect [$block findNet $tap]
    dict incr tap_loads $tap
}
flow_note "cts: trunk of [llength $trunk_cells] inverters, [dict size $tap_loads] taps with [tcl::mathfunc::min {*}[dict values $tap_loads]] to [tcl::mathfunc::max {*}[dict values $tap_loads]] loads"
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# Leaf trees below the taps and the gated clocks, and the clk_ring tree
# Nets behind the clock gates are listed too, since the tree builder keeps every net off the list as it is.
# The gated trees are built first, so that the tap trees can allow for the delay behind each gate. The tree
# builder sizes on the maximum rules' wire values, so that the leaves keep their edges there too.
set tap_nets [lsort [dict keys $tap_loads]]
set gated_nets [lmap gate [clock_gates] { [[$gate findITerm GCLK] getNet] getName }]
set fanout_limit 8
# The slew aim at the registers is eased from the builder's own 84 ps. The builder still gives nearly every cluster
# of eight registers an sg13g2_inv_16, so the leaves of each call are sized down before the next call balances on
# them.
set leaf_slew 0.15
set tree_net_bound 400
set leaf_cells {sg13g2_inv_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_4 sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_4}
clock_estimate maximum
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $fanout_limit -max_skew 0 \
    -root_buf sg13g2_buf_8 -max_slew $leaf_slew -distance_between_buffers $tree_net_bound
flow_note "cts: [clock_size_leaves $leaf_cells] leaf cells of the gated trees sized down"

# Keep each gate's output short
# The gate is a weak cell, so it goes beside the root buffer of its tree rather than at its registers' centroid.
flow_note "cts: [clock_gates_to_roots] clock gates moved beside their tree's root buffer"
detailed_placement
clock_estimate maximum
clock_tree_synthesis -clk_nets $tap_nets -sink_clustering_size $fanout_limit -max_skew 0 \
    -root_buf sg13g2_buf_16 -max_slew $leaf_slew -distance_between_buffers $tree_net_bound
flow_note "cts: [clock_size_leaves $leaf_cells] leaf cells of the tap trees sized down"
set ::clock_tree_built 1
detailed_placement

# Repair clock edges on the maximum rules' values before the taps are balanced
# A leaf cell sized down over a long net clocks its registers late. Taken as it stands, such a leaf would set the
# taps' balance and the power sizing's latency target for the whole clock, and the edge repair below would then
# size it up again and leave the other registers late and spread. On release 1.5's placement one leaf of eight
# registers on 0.19 pF read 0.31 ns of slew and clocked them 0.10 ns after every other register, and the power
# sizing's target rose from 2.793 to 2.888 ns (runs r106 and r111).
set tree_slew_aim [expr {$clock_slew_limit - 0.05}]
for {set round 1} {$round <= 3} {incr round} {
    clock_estimate maximum
    set count [clock_repair_slews $tree_slew_aim]
    flow_note "cts: round $round of the edge repair before the balance sized up $count clock cells"
    if {!$count} break
    detailed_placement
}
clock_estimate fitted
flow_constrain

# Balance the taps
# Delay cells go in front of the root buffers of the earlier taps, beside them, until the taps' mean register
# clocks lie within the aim at slow. A tap takes a cell only where it is at least 0.7 of a cell early, so that no
# tap overtakes the latest by more than 0.3 of a cell.
set tap_aim 0.08
set tap_delay_cell sg13g2_buf_4
set tap_delay_step 0.17
set tap_delays 0
set tap_roots {}
foreach tap $tap_nets {
    set loads {}
    foreach iterm [[$block findNet $tap] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { error "cts: tap $tap drives [llength $loads] cells, not its root buffer alone" }
    dict set tap_roots $tap [lindex $loads 0]
}
for {set round 0} {$round <= 3} {incr round} {
    set means {}
    foreach tap $tap_nets {
        dict set means $tap [clock_mean_below [$block findNet $tap] clk_core slow]
    }
    set late [tcl::mathfunc::max {*}[dict values $means]]
    set spread [expr {$late - [tcl::mathfunc::min {*}[dict values $means]]}]
    flow_note [format "cts: tap means at slow %.3f to %.3f ns, spread %.3f ns, %d delay cells" \
        [tcl::mathfunc::min {*}[dict values $means]] $late $spread $tap_delays]
    if {$spread <= $tap_aim || $round == 3} break
    dict for {tap mean} $means {
        set count [expr {int(floor(($late - $mean) / $tap_delay_step + 0.3))}]
        for {set index 0} {$index < $count} {incr index} {
            incr tap_delays
            lappend trunk_cells [clock_delay_before [dict get $tap_roots $tap] $tap_delay_cell ${tap}_delay_$tap_delays]
        }
    }
    detailed_placement
    clock_estimate fitted
}

# Size the cells of the earlier branches down, for power
# The builder drives most nets with a large cell, whose input and internal power the clock pays at every edge:
# the trees took 33.6 mW of the block's 161.4 mW in release 1.2 (run r48). On the maximum rules' values at
# slow, a cell steps down while its registers stay within the clock's latest register and a little room, and
# within the budget of wire sensitivity that clock_size_by_slack keeps for each register, so that the latency
# stays and the trees read much the same on either extraction.
set size_aim 0.18
set size_room 0.02
set size_budget 0.05
clock_estimate maximum
set size_latest 0.0
foreach pin [clock_register_pins clk_core] { set size_latest [expr {max($size_latest, [get_property $pin arrival_max_rise])}] }
set size_target [expr {$size_latest + $size_room}]
flow_note [format "cts: %d steps of sizing down below %.3f ns on the maximum rules" \
    [clock_size_by_slack clk_core $size_aim $size_target $size_budget] $size_target]
detailed_placement
clock_estimate fitted

# Memory branches
# Each group of memory clock pins hangs by a buffer of its own on the output of the root buffer of the tap that
# holds it, beside that buffer.
set memory_groups {}
foreach {iterm net} $memory_pins {
    lassign [clock_centre [$iterm getInst]] x y
    set group [expr {[string match g_engine* [[$iterm getInst] getName]] ? "engine" : "slot"}]_[expr {[flow_um $y] < $middle ? 0 : 1}]
    dict lappend memory_groups $group $iterm
}
set memory_roots {}
dict for {group iterms} $memory_groups {
    set pin [[lindex $iterms 0] getBBox]
    set root [dict get $tap_roots clock_trunk_tap_[join [clock_region [$pin xMin] [$pin yMin]] _]]
    lassign [$root getLocation] x y
    set branch [clock_buffer memory_clock_$group sg13g2_buf_16 [expr {$x + [flow_dbu 10.0]}] $y [[$root findITerm X] getNet]]
    foreach iterm $iterms { $iterm connect [[$branch findITerm X] getNet] }
    dict set memory_roots $group $branch
}
detailed_placement
clock_estimate fitted

# Balance the memory clocks against the registers
# Delay cells go in front of each branch's buffer, beside it, while its lead is over the aim on either set of
# wire values. Their short wires keep that part of the lead the same on both extractions. A group with room for
# less than a delay cell takes a pair of inverters, about half of one. The engine groups lead by about 0.2 ns
# more on the maximum rules than on the fit, so with delay cells alone engine 1 kept 0.705 ns on the fit and read
# 0.941 ns on the maximum rules after routing, against 0.9 ns (run r105). The sign-off's extraction read every
# group's lead 0.008 to 0.057 ns above the fit that set it there, so the aim keeps 0.02 ns above the window.
set lead_window {0.6 0.9}
set lead_aim {0.62 0.82}
set memory_delay_cell sg13g2_buf_4
set memory_delay_step 0.13
set memory_pair_cell sg13g2_inv_4
set memory_pair_step 0.07
set memory_delays 0
set memory_branch_smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
proc memory_leads {kind} {
    clock_estimate $kind
    set mean [dict get [clock_insertion clk_core slow] mean]
    set leads {}
    dict for {group iterms} $::memory_groups {
        dict set leads $group [clock_lead $iterms $mean slow]
    }
    return $leads
}
# A group whose lead is short of the aim on the fit hangs on the root buffer's input instead, ahead of it.
set fitted [memory_leads fitted]
dict for {group branch} $memory_roots {
    if {[tcl::mathfunc::min {*}[dict get $fitted $group]] >= [lindex $lead_aim 0]} continue
    set input [$branch findITerm A]
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set root [$iterm getInst] }
    }
    $input disconnect
    $input connect [[$root findITerm A] getNet]
    flow_note "cts: memory group $group hangs ahead of [$root getName]"
}
for {set round 0} {$round <= 6} {incr round} {
    set fitted [memory_leads fitted]
    set maximum [memory_leads maximum]
    set changed 0
    dict for {group branch} $memory_roots {
        set low [tcl::mathfunc::min {*}[dict get $fitted $group] {*}[dict get $maximum $group]]
        set high [tcl::mathfunc::max {*}[dict get $fitted $group] {*}[dict get $maximum $group]]
        flow_note [format "cts: memory group %s leads by %s ns on the fit and %s ns on the maximum rules" $group \
            [lmap lead [dict get $fitted $group] { format %.3f $lead }] [lmap lead [dict get $maximum $group] { format %.3f $lead }]]
        if {$round == 6} continue
        set over [expr {max([tcl::mathfunc::max {*}[dict get $fitted $group]] - [lindex $lead_aim 1], $high - [lindex $lead_window 1] + 0.05)}]
        set room [expr {$low - [lindex $lead_aim 0]}]
        set count [expr {min(int(ceil($over / $memory_delay_step)), int(floor($room / $memory_delay_step)))}]
        for {set index 0} {$index < $count} {incr index} {
            incr memory_delays
            lappend trunk_cells [clock_delay_before $branch $memory_delay_cell memory_clock_${group}_delay_$memory_delays]
            set changed 1
        }
        if {$count <= 0 && $over > 0 && $room >= $memory_pair_step} {
            incr memory_delays
            set first [clock_delay_before $branch $memory_pair_cell memory_clock_${group}_pair_${memory_delays}_a]
            lappend trunk_cells $first [clock_delay_before $first $memory_pair_cell memory_clock_${group}_pair_${memory_delays}_b]
            flow_note "cts: memory group $group takes a pair of inverters"
            set changed 1
            continue
        }
        # A group over the aim with too little room for a delay cell steps its branch buffer down a size, while
        # the memory clock pins keep their edges within the repair aim on the maximum rules. The smaller cell adds a
        # fraction of a delay cell, and more of it on the maximum rules, whose wire it feels more.
        set branch_master [[$branch getMaster] getName]
        if {$count <= 0 && $over > 0 && [dict exists $memory_branch_smaller $branch_master]} {
            $branch swapMaster [[ord::get_db] findMaster [dict get $memory_branch_smaller $branch_master]]
            clock_estimate maximum
            set worst 0.0
            foreach iterm [dict get $memory_groups $group] {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {$worst > $clock_slew_limit - 0.05} {
                $branch swapMaster [[ord::get_db] findMaster $branch_master]
            } else {
                flow_note "cts: memory group $group branch buffer sized down to [[$branch getMaster] getName]"
                set changed 1
            }
        }
    }
    if {!$changed} break
    detailed_placement
}
clock_estimate fitted
flow_note "cts: $memory_delays memory delay cells"

# Trunk of clk_ring
# A root buffer beside the pin, and repeaters at most 550 um apart along the way to the centroid of its registers,
# where the tree builder makes the leaf tree. Segments of 597 um gave 0.27 ns at the next repeater's input at slow on
# the kit's maximum rules, against the clock limit of 0.25 ns, where 531 um gave less.
set ring_net [[$block findBTerm clk_ring] getNet]
set ring_loads {}
foreach iterm [$ring_net getITerms] {
    if {[$iterm isInputSignal]} { lappend ring_loads $iterm }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $ring_loads {
    lassign [clock_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + [flow_um $x]}]
    set sum_y [expr {$sum_y + [flow_um $y]}]
}
set ring_x [expr {$sum_x / [llength $ring_loads]}]
set ring_y [expr {$sum_y / [llength $ring_loads]}]
set ring_pin [[$block findBTerm clk_ring] getBBox]
# The trunk runs 50 um south of the pin's row, clear of the clk_core spine.
set ring_pin_y [expr {[flow_um [expr {([$ring_pin yMin] + [$ring_pin yMax]) / 2}]] - 50.0}]
set ring_length [expr {$ring_x - 10.0 + abs($ring_y - $ring_pin_y)}]
set ring_stages [expr {int(ceil($ring_length / 550.0))}]
set ring_input $ring_net
set ring_cells {}
set ring_nets {}
for {set stage 0} {$stage <= $ring_stages} {incr stage} {
    set along [expr {$stage * $ring_length / $ring_stages}]
    if {$along <= $ring_x - 10.0} {
        set x [expr {10.0 + $along}]
        set y $ring_pin_y
    } else {
        set x $ring_x
        set y [expr {$ring_pin_y + ($ring_y > $ring_pin_y ? 1 : -1) * ($along - ($ring_x - 10.0))}]
    }
    set cell [clock_buffer clock_ring_trunk_$stage sg13g2_buf_16 [flow_dbu $x] [flow_dbu $y] $ring_input]
    lappend ring_cells $cell
    lappend ring_nets clock_ring_trunk_$stage
    set ring_input [$block findNet clock_ring_trunk_$stage]
}
foreach iterm $ring_loads {
    $iterm disconnect
    $iterm connect $ring_input
}
detailed_placement
clock_estimate maximum
clock_tree_synthesis -clk_nets [list [$ring_input getName]] -sink_clustering_size $fanout_limit -max_skew 0 \
    -root_buf sg13g2_buf_8 -max_slew $leaf_slew -distance_between_buffers $tree_net_bound
flow_note "cts: clk_ring trunk of [llength $ring_cells] buffers over [format %.0f $ring_length] um, [clock_size_leaves $leaf_cells] leaf cells sized down"
detailed_placement

# Repair clock edges on the maximum rules' values
# The aim keeps 50 ps below the transition limit for the difference between the estimate and the extraction.
for {set round 1} {$round <= 3} {incr round} {
    clock_estimate maximum
    set count [clock_repair_slews $tree_slew_aim]
    flow_note "cts: round $round of the edge repair sized up $count clock cells"
    if {!$count} break
    detailed_placement
}

# Trim the earliest leaves
# Delay cells go in front of the leaf cells whose flip-flops are the earliest, so that the register clocks lie
# within the aim at slow on the flow's values, which read about 12% below the sign-off's spread. A branch whose
# leaves all need a cell takes it once, in front of its highest such cell: in front of each leaf, release 1.5's
# first layout took 789 cells, most of them below the engines' and the record merge's clock gates, and they cost
# 1.69 mW on the workload (run r110). The second call times the tree again and trims the leaves alone.
set trim_aim 0.21
set trim_cell sg13g2_buf_2
set trim_step 0.14
clock_estimate fitted
set trims [clock_trim_early clk_core slow $trim_aim $trim_cell $trim_step]
flow_note "cts: $trims delay cells in front of the earliest leaves and their branches"
detailed_placement
clock_estimate fitted
set trims [clock_trim_early clk_core slow $trim_aim $trim_cell $trim_step 0]
flow_note "cts: $trims delay cells in front of the earliest leaves, timed again"
detailed_placement
clock_estimate fitted
set_dont_touch [get_cells [lmap cell [concat $trunk_cells $ring_cells [dict values $memory_roots]] { $cell getName }]]

# Trunk nets to their rule and layers, kept by the repairs
set ruled_nets [concat $trunk_nets [lrange $ring_nets 0 end-1]]
foreach net $ruled_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers $trunk_layers [get_nets $ruled_nets]
set_dont_touch [get_nets $ruled_nets]

# Repair behind the tree
# The constraints are read again, so that the port budgets count from the mean register clock.
flow_constrain
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
clock_estimate fitted

# Report the lead of each memory clock pin
set lead_file [open $build_dir/reports/cts.memory_clock.txt w]
puts $lead_file [format "%-45s %-6s %8s %8s" memory pin arrival lead]
set leads {}
set mean [dict get [clock_insertion clk_core slow] mean]
foreach {iterm net} $memory_pins {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [clock_arrival $pin clk_core slow] early late
    set lead [expr {$mean - ($early + $late) / 2}]
    lappend leads $lead
    puts $lead_file [format "%-45s %-6s %8.3f %8.3f" [flow_plain_name [$iterm getInst]] [[$iterm getMTerm] getName] [expr {($early + $late) / 2}] $lead]
}
close $lead_file
flow_note [format "cts: memory clocks lead the registers by %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
flow_figure cts memory_lead_min_ns [format %.3f [tcl::mathfunc::min {*}$leads]]
flow_figure cts memory_lead_max_ns [format %.3f [tcl::mathfunc::max {*}$leads]]

# Clock figures at each corner, on both sets of wire values
foreach kind {maximum fitted} {
    clock_estimate $kind
    foreach corner {slow fast} {
        foreach clock {clk_core clk_ring} {
            set figures [clock_insertion $clock $corner]
            set suffix [expr {$kind eq "fitted" ? "" : "_maximum"}]
            flow_figure cts ${clock}_${corner}_latency_max_ns$suffix [format %.3f [dict get $figures most]]
            flow_figure cts ${clock}_${corner}_spread_ns$suffix [format %.3f [dict get $figures spread]]
            flow_note [format "cts: %s at %s on the %s values: %d registers, latest %.3f ns, spread %.3f ns" $clock $corner \
                $kind [dict get $figures count] [dict get $figures most] [dict get $figures spread]]
        }
    }
}
report_clock_skew -digits 3 > $build_dir/reports/cts.skew.txt
lassign [flow_report_timing cts] setup tns hold
flow_figure cts setup_slack_ns $setup
flow_figure cts tns_ns $tns
flow_figure cts hold_slack_ns $hold
flow_save cts
