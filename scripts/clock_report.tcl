# Clock tree report

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set database $::env(CLOCK_DATABASE)
set out_dir $::env(CLOCK_OUT)
set scene "$mode $corner"
file mkdir $out_dir
set misses 0

proc pass {text} {
    puts "PASS  $text"
}

# Rows of the pending list that this report may meet, as glob patterns of keys
# A miss under a listed key is printed as open and does not fail the report.
set listed {}
if {[info exists ::env(CLOCK_PENDING)]} {
    set channel [open $::env(CLOCK_PENDING)]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend listed [lindex [split $line] 0]
    }
    close $channel
}
set opens 0
set key_prefix [expr {[info exists ::env(CLOCK_KEY_PREFIX)] ? $::env(CLOCK_KEY_PREFIX) : "clocks"}]

proc miss {text {key ""}} {
    set key "${::key_prefix}_$key"
    foreach row $::listed {
        if {$key ne "${::key_prefix}_" && [string match $row $key]} {
            puts "OPEN  $text (listed as $row in the pending list)"
            incr ::opens
            return
        }
    }
    incr ::misses
    puts "FAIL  $text"
}

# Views, layout and constraints of one corner and mode
flow_read_views [list $corner]
read_db $database
set ::clock_tree_built 1

# Keep the clock-path slew limits that the constraints set, while the timer takes them as usual
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set paths {}
    set objects {}
    set value ""
    foreach word $args {
        switch -- $word {
            -clock_path { lappend paths clock }
            -data_path { lappend paths data }
            -rise - -fall {}
            default {
                if {$value eq ""} { set value $word } else { lappend objects $word }
            }
        }
    }
    if {$paths eq "" || "clock" in $paths} {
        foreach object [concat {*}$objects] {
            if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0} continue
            if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc constraints/$mode.sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Parasitics of the corner
# The sign-off's own extraction of the corner is read, the one that its slack and the hand-off views are timed from.
# CLOCK_PARASITICS=deck extracts with the kit's rules of largest resistance and capacitance at slow (nominal at
# typical, least at fast) instead, and CLOCK_RULES with one rules file, for the sensitivity figures only.
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "signoff"}]
if {$parasitics eq "signoff"} {
    set spef $::env(CLOCK_SPEF_DIR)/[dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
    if {![file exists $spef]} {
        puts "FAIL  no sign-off parasitics at $spef, $scene"
        exit 1
    }
    read_spef $spef
    set rules_kind "of the sign-off ([file tail $spef])"
} else {
    set rules_kind [dict get {slow max typical nom fast min} $corner]
    set rules $kit_tech/librelane/openrcx/ihp-sg13g2.$rules_kind.magic.rules
    if {[info exists ::env(CLOCK_RULES)] && $::env(CLOCK_RULES) ne ""} {
        set rules $::env(CLOCK_RULES)
        set rules_kind [file tail $rules]
    }
    extract_parasitics -ext_model_file $rules -for_timing
    set rules_kind "extracted with the rules $rules_kind"
}
flow_note "clocks: $scene, parasitics $rules_kind"

set latency_limit 2.7
set skew_limit 0.6
set lead_window {0.6 0.9}
set report [open $out_dir/clocks_${mode}_$corner.txt w]
puts $report "Clock tree of $database, mode $mode, corner $corner, parasitics $rules_kind"

# Early and late rising arrival at a pin, empty where none arrives
proc pin_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return {} }
    list $early $late
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Flops of the layout, each of which must reach a clock
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { incr flop_count }
}

# Insertion delay and skew over the registers of each clock
set clocked 0
set memory_pins {}
set figures {}
foreach clock {clk_core clk_ring} {
    set arrivals {}
    set unclocked {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match RM_IHPSG13_* $master]} {
            lappend memory_pins $pin
            continue
        }
        if {[string match sg13g2_slgcp* $master]} continue
        set times [pin_arrival $pin]
        if {![llength $times]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend arrivals [list [get_full_name $pin] {*}$times]
    }
    incr clocked [llength $arrivals]
    if {[llength $unclocked]} {
        miss "$clock: [llength $unclocked] registers without a clock arrival, first [lindex $unclocked 0], $scene"
    }
    if {![llength $arrivals]} {
        miss "$clock: no registers found, $scene"
        continue
    }

    # Latest arrival at each flop against the limit, and the spread of the mean of early and late
    set by_late [lsort -real -decreasing -index 2 $arrivals]
    set latest [lindex $by_late 0 2]
    set earliest [lindex $by_late end 2]
    set mids [lmap entry $arrivals { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }]
    set mid_low [tcl::mathfunc::min {*}$mids]
    set mid_high [tcl::mathfunc::max {*}$mids]
    set skew [expr {$mid_high - $mid_low}]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    dict set means $clock $mean
    set over {}
    foreach entry $by_late {
        if {[lindex $entry 2] > $latency_limit} { lappend over $entry }
    }

    puts [format "clocks: %s, %s: %d registers, late arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $scene $clock [llength $arrivals] $earliest $latest $mean $skew]
    puts $report [format "\n%s: %d registers, late arrival %.3f to %.3f ns, mean of early and late %.3f ns, skew %.3f ns" \
        $clock [llength $arrivals] $earliest $latest $mean $skew]
    puts $report "latest registers (pin, early, late):"
    foreach entry [lrange $by_late 0 9] { puts $report [format "  %-70s %7.3f %7.3f" {*}$entry] }

    if {[llength $over]} {
        miss [format "%s: %d registers over the insertion delay limit of %.1f ns, latest %.3f ns at %s, %s" $clock \
            [llength $over] $latency_limit $latest [lindex $over 0 0] $scene] latency
        foreach entry $over { puts $report [format "  over the limit: %-60s %7.3f" [lindex $entry 0] [lindex $entry 2]] }
    } else {
        pass [format "%s: insertion delay at every register %.3f ns or less, limit %.1f ns, %s" $clock $latest $latency_limit $scene]
    }
    if {$skew > $skew_limit} {
        miss [format "%s: skew over registers %.3f ns, over the limit of %.1f ns, %s" $clock $skew $skew_limit $scene] skew
    } else {
        pass [format "%s: skew over registers %.3f ns, limit %.1f ns, %s" $clock $skew $skew_limit $scene]
    }
    dict set figures $clock [list [llength $arrivals] $earliest $latest $skew]
}
if {$clocked != $flop_count} {
    miss "$clocked registers reached by a clock, of $flop_count flops in the layout, $scene"
}

# Lead of each memory clock pin over the mean register clock
set leads {}
puts $report "\nmemory clock pins (pin, early, late, lead over the mean register clock):"
foreach pin $memory_pins {
    set times [pin_arrival $pin]
    if {![llength $times]} {
        miss "[get_full_name $pin]: no clock arrival, $scene"
        continue
    }
    lassign $times early late
    set lead [expr {[dict get $means clk_core] - ($early + $late) / 2}]
    lappend leads $lead
    puts $report [format "  %-50s %7.3f %7.3f %7.3f" [get_full_name $pin] $early $late $lead]
}
if {[llength $leads] != 8} {
    miss "[llength $leads] memory clock pins timed, not the 8 of the six memories, $scene"
}
set lead_low [expr {[llength $leads] ? [tcl::mathfunc::min {*}$leads] : "nan"}]
set lead_high [expr {[llength $leads] ? [tcl::mathfunc::max {*}$leads] : "nan"}]
if {$corner eq "slow" && [llength $leads]} {
    lassign $lead_window low high
    if {$lead_low < $low || $lead_high > $high} {
        miss [format "memory clock lead %.3f to %.3f ns, outside %.1f to %.1f ns, %s" $lead_low $lead_high $low $high $scene] lead
    } else {
        pass [format "memory clock lead %.3f to %.3f ns, within %.1f to %.1f ns, %s" $lead_low $lead_high $low $high $scene]
    }
} elseif {[llength $leads]} {
    puts [format "clocks: %s, memory clock lead %.3f to %.3f ns (the window holds at slow only)" $scene $lead_low $lead_high]
}

# Pins of the clock trees, from each clock port through buffers, inverters and clock gates
set tree_pins {}
foreach clock {clk_core clk_ring} {
    set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            dict set tree_pins [pin_name $iterm] $clock
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A") || ([string match sg13g2_slgcp* $master] && $pin eq "CLK")} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
}

# Slew at every tree pin, against the constraints' clock-path limit where one is set
set slews {}
set clock_path_misses 0
foreach name [dict keys $tree_pins] {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set clock [dict get $tree_pins $name]
    lappend slews [list $name $slew $clock]
    if {[dict exists $clock_path_limits $clock] && $slew > [dict get $clock_path_limits $clock]} {
        incr clock_path_misses
        puts $report [format "  over the clock-path limit: %-50s %7.3f" $name $slew]
    }
}
set slews [lsort -real -decreasing -index 1 $slews]
lassign [lindex $slews 0] worst_pin worst_slew
set sink_slews [lsearch -all -inline -regexp -index 0 $slews {/(CLK|A_CLK|B_CLK)$}]
set worst_by_clock {}
foreach entry $slews {
    if {![dict exists $worst_by_clock [lindex $entry 2]]} { dict set worst_by_clock [lindex $entry 2] [lindex $entry 1] }
}
puts $report "\nclock tree pins: [llength $slews], slowest (pin, slew):"
foreach entry [lrange $slews 0 9] { puts $report [format "  %-60s %7.3f %s" [string map {\\ ""} [lindex $entry 0]] {*}[lrange $entry 1 end]] }
puts [format "clocks: %s, %d clock tree pins, worst slew %.3f ns at %s, at a clock input of a register, memory or clock gate %.3f ns at %s" \
    $scene [llength $slews] $worst_slew [string map {\\ ""} $worst_pin] [lindex $sink_slews 0 1] \
    [string map {\\ ""} [lindex $sink_slews 0 0]]]

# Every limit in force, the Liberty's included, by the timer's own check
set check_file $out_dir/slew_${mode}_$corner.txt
report_check_types -max_slew -violators > $check_file
set channel [open $check_file]
set tree_violations 0
foreach line [split [read $channel] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {[scan $line "%s %f %f %f" pin limit slew slack] != 4} {
        miss "unparsed line of the slew check: $line"
        continue
    }
    if {[dict exists $tree_pins $pin]} {
        incr tree_violations
        puts $report [format "  over its limit of %.3f ns: %-50s %7.3f" $limit $pin $slew]
    }
}
close $channel

if {[dict size $clock_path_limits]} {
    set limit_text "the constraints' clock-path limit [dict values $clock_path_limits] ns and the Liberty's"
} else {
    set limit_text "the Liberty's limits (the constraints set no clock-path limit)"
}
if {$clock_path_misses || $tree_violations} {
    miss "[expr {max($clock_path_misses, $tree_violations)}] clock tree pins over $limit_text, worst [format %.3f $worst_slew] ns at [string map {\\ ""} $worst_pin], $scene" slew
} else {
    pass [format "clock tree pin slew within %s, worst %.3f ns, %s" $limit_text $worst_slew $scene]
}

# One line of figures for the summary
set channel [open $out_dir/figures.txt a]
foreach clock {clk_core clk_ring} {
    if {![dict exists $figures $clock]} continue
    lassign [dict get $figures $clock] count earliest latest skew
    puts $channel [format "%-5s %-7s %-8s %6d %6.3f %6.3f %6.3f %6s %6s %6.3f %s" $mode $corner $clock $count $earliest \
        $latest $skew [expr {$clock eq "clk_core" && [llength $leads] ? [format %.3f $lead_low] : "-"}] \
        [expr {$clock eq "clk_core" && [llength $leads] ? [format %.3f $lead_high] : "-"}] [dict get $worst_by_clock $clock] \
        [expr {$misses ? "miss" : ($opens ? "open" : "met")}]]
}
close $channel
close $report

if {$misses} {
    puts "clocks: $scene, $misses misses, see $out_dir/clocks_${mode}_$corner.txt"
    exit 1
}
if {$opens} {
    puts "clocks: $scene, $opens listed open, every other limit met"
} else {
    puts "clocks: $scene, every limit met"
}
