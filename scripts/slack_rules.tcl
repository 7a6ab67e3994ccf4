# Slack on the kit's extraction rules

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set rules_kind [dict get {slow max typical nom fast min} $corner]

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
    puts [format "slack: %s %s %s worst %.3f ns" $mode $corner $check [get_property [lindex $paths 0] slack]]
    foreach path $paths {
        puts [format "  %8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
