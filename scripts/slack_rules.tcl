# Slack on the kit's extraction rules

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set rules_kind [dict get {slow max typical nom fast min} $corner]
set hold_bar 0.05

# Rows of the pending list that this check may meet, as glob patterns of keys
# A miss under a listed key is printed as open and does not fail the check.
set listed {}
if {[info exists ::env(SLACK_PENDING)] && [file exists $::env(SLACK_PENDING)]} {
    set channel [open $::env(SLACK_PENDING)]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend listed [lindex [split $line] 0]
    }
    close $channel
}
set misses 0

proc judge {pass text key} {
    if {$pass} {
        puts "PASS  $text"
        return
    }
    foreach row $::listed {
        if {[string match $row $key]} {
            puts "OPEN  $text (listed as $row in the pending list)"
            return
        }
    }
    incr ::misses
    puts "FAIL  $text"
}

# Views, layout and constraints of one corner and mode
flow_read_views [list $corner]
read_db $::env(SLACK_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Extract with the kit's rules of the corner
extract_parasitics -ext_model_file $kit_tech/librelane/openrcx/ihp-sg13g2.$rules_kind.magic.rules -for_timing
puts "slack: $mode $corner, parasitics extracted with the kit's $rules_kind rules"

# Worst setup and hold, with the five worst paths of each
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
    if {![llength $paths]} {
        puts "FAIL  no $check path found, $mode $corner"
        exit 1
    }
    set worst [get_property [lindex $paths 0] slack]
    dict set slack $check $worst
    puts [format "slack: %s %s %s worst %.3f ns" $mode $corner $check $worst]
    foreach path $paths {
        puts [format "  %8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Setup at slow on the maximum rules, hold at fast on the least rules
if {$corner eq "slow"} {
    set value [dict get $slack setup]
    judge [expr {$value >= 0}] [format "setup %.3f ns in %s at slow on the maximum rules, at least 0" $value $mode] \
        slack_rules_setup_$mode
}
if {$corner eq "fast"} {
    set value [dict get $slack hold]
    judge [expr {$value >= $hold_bar}] [format "hold %.3f ns in %s at fast on the least rules, at least %.2f" \
        $value $mode $hold_bar] slack_rules_hold_$mode
}

# Pins over their transition limit at slow, the ten worst named
if {$corner eq "slow"} {
    set file [file join [file dirname $::env(SLACK_DATABASE)] slews_${mode}_$corner.txt]
    report_check_types -max_slew -violators -digits 3 > $file
    set channel [open $file]
    set over {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value margin]} {
            lappend over [list $pin $limit $value]
        }
    }
    close $channel
    set count [sta::max_slew_violation_count]
    if {$count != [llength $over]} {
        puts "FAIL  the slew report lists [llength $over] pins and the timer counts $count, see $file"
        exit 1
    }
    foreach item [lrange $over 0 9] {
        lassign $item pin limit value
        puts [format "  slew %s %.3f ns, limit %.3f ns" $pin $value $limit]
    }
    judge [expr {$count == 0}] "$count pins over their transition limit in $mode at slow on the maximum rules" \
        slack_rules_slew_$mode
}

puts "slack: $mode $corner, $misses failed"
exit [expr {$misses > 0}]
