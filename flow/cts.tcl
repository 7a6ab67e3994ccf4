# Dowitcher clock tree

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock.tcl]
flow_open placed

# Take the memory clock pins off the tree
# They get a branch of their own after the tree, ahead of the registers.
set memory_pins [clock_memory_pins]
foreach {iterm net} $memory_pins { $iterm disconnect }
flow_note "cts: [expr {[llength $memory_pins] / 2}] memory clock pins taken off the tree"

# Register tree
# No skew on purpose, so that the repairs keep the tree as built. The strongest buffers at the root and on the
# trunk keep the insertion delay at the far east corner under 2.7 ns.
set fanout_limit 8
clock_tree_synthesis -sink_clustering_size $fanout_limit -max_skew 0 -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16
set ::clock_tree_built 1

# Memory tree
# The memory clock pins get a tree of their own from the clock port, balanced among themselves.
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
lassign [$port getFirstPinLocation] found port_x port_y
set memory_root [clock_buffer memory_clock_root sg13g2_buf_8 [expr {$port_x + [flow_dbu 20.0]}] \
    [expr {$port_y + [flow_dbu 10.0]}] [$port getNet]]
foreach {iterm net} $memory_pins { $iterm connect [[$memory_root findITerm X] getNet] }
detailed_placement
clock_tree_synthesis -clk_nets memory_clock_root -sink_clustering_size $fanout_limit -max_skew 0
detailed_placement
estimate_parasitics -placement
flow_constrain

# Balance the two trees at their roots
# A buffer goes between the port and the register tree while the memory clock leads by less than the aim, or
# behind the memory root while it leads by more than the aim and half a buffer, until the lead lies within
# 0.6 to 0.9 ns at the slow corner.
set lead_window {0.6 0.9}
set lead_aim 0.75
set root_delay_cell sg13g2_buf_8
set root_delay_step 0.08
set root_buffers {}
set memory_driver $memory_root
for {set count 0} {$count <= 10} {incr count} {
    set mean [dict get [clock_insertion clk_core slow] mean]
    set leads [clock_lead [dict keys [dict create {*}$memory_pins]] $mean slow]
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    set lead [expr {($low + $high) / 2}]
    flow_note [format "cts: %d root buffers, registers at %.3f ns, memories lead by %.3f to %.3f ns" $count $mean $low $high]
    if {$count == 10} break
    if {$lead < $lead_aim - $root_delay_step / 2} {
        lappend root_buffers [clock_delay_root clk_core $root_delay_cell [expr {$count + 1}] [list memory_clock_root_buffer]]
    } elseif {$lead > $lead_aim + $root_delay_step / 2} {
        set memory_driver [clock_delay_behind $memory_driver $root_delay_cell memory_clock_delay_[expr {$count + 1}]]
        lappend root_buffers $memory_driver
    } else {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
if {$low < [lindex $lead_window 0] || $high > [lindex $lead_window 1]} {
    flow_note [format "cts: memory clock lead %.3f to %.3f ns lies outside %s ns" $low $high $lead_window]
}
set_dont_touch [get_cells [lmap buffer [concat $memory_root $root_buffers] { $buffer getName }]]

# Repair behind the tree
# The constraints are read again, so that the port budgets count from the mean register clock.
flow_constrain
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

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

# Clock figures at each corner
foreach corner {slow fast} {
    foreach clock {clk_core clk_ring} {
        set figures [clock_insertion $clock $corner]
        flow_figure cts ${clock}_${corner}_latency_max_ns [format %.3f [dict get $figures most]]
        flow_figure cts ${clock}_${corner}_spread_ns [format %.3f [dict get $figures spread]]
        flow_note [format "cts: %s at %s: %d registers, latest %.3f ns, spread %.3f ns" $clock $corner \
            [dict get $figures count] [dict get $figures most] [dict get $figures spread]]
    }
}
report_clock_skew -digits 3 > $build_dir/reports/cts.skew.txt
lassign [flow_report_timing cts] setup tns hold
flow_figure cts setup_slack_ns $setup
flow_figure cts tns_ns $tns
flow_figure cts hold_slack_ns $hold
flow_save cts
