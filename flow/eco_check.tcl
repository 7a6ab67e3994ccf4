# ECO checks for CI

lassign $argv build pending top stage

# Rows of the pending list, as glob patterns of keys
set waived {}
if {[file exists $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend waived [lindex [split $line] 0]
    }
    close $channel
}

# Figures of the ECO stage
set file $build/reports/$stage.figures
if {![file exists $file]} {
    puts "FAIL eco-check: no figures in $file, so the $stage stage did not finish"
    exit 1
}
set figures {}
set channel [open $file]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] >= 2} { dict set figures [lindex $line 0] [lindex $line 1] }
}
close $channel

# Constraints that matched nothing, from the stage's log
set log $build/logs/$stage.log
if {![file exists $log]} {
    puts "FAIL eco-check: no log of the $stage stage"
    exit 1
}
set unmatched 0
set channel [open $log]
foreach line [split [read $channel] "\n"] {
    if {[regexp {\[WARNING STA-\d+\] .*(not found|does nothing)} $line]} {
        puts "  $stage: $line"
        incr unmatched
    }
}
close $channel
dict set figures unmatched_constraints $unmatched

# Each item against its bar
set checks [list \
    unconstrained_endpoints constrained {== 0} \
    unmatched_constraints sdc {== 0} \
    illegal_macros macros {== 0} \
    unconnected_supplies grid {== 0} \
    unrouted_nets routing {== 0} \
    router_violations routing {== 0} \
    antenna_violations antennas {== 0} \
    setup_slack_ns slack:setup/func/slow {>= 0} \
    hold_slack_ns slack:hold/func/fast {>= 0}]
set failed 0
foreach {figure check bar} $checks {
    set key $top:$check
    if {![dict exists $figures $figure] || ![string is double -strict [dict get $figures $figure]]} {
        puts "FAIL $key: $figure was not reported"
        incr failed
        continue
    }
    set value [dict get $figures $figure]
    set row ""
    foreach pattern $waived {
        if {[string match $pattern $key] || [string match $pattern:* $key]} { set row $pattern; break }
    }
    if {[expr "\$value $bar"]} {
        puts "pass $key: $figure $value"
    } elseif {$row ne ""} {
        puts "open $key: $figure $value, listed as $row in $pending"
    } else {
        puts "FAIL $key: $figure $value"
        incr failed
    }
}
foreach figure {nets_rerouted cells_created cells_swept} {
    if {[dict exists $figures $figure]} { puts "eco-check: $figure [dict get $figures $figure]" }
}
puts [expr {$failed ? "eco-check: $failed check(s) failed" : "eco-check: all checks passed or listed"}]
exit [expr {$failed ? 1 : 0}]
