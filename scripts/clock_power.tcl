# Clock tree power at typical, from a stage's database and a sign-off run's simulated activity
#
# Figures only: it judges nothing. The sign-off's power check is the figure that counts; this script breaks the
# clock trees out of it, and prices a layout trial at the tree's own stage before any routing.
# Each buffer, inverter and clock gate of the trees is found from the clock pins down. A pin that the activity
# names keeps its simulated toggle rate; a pin of a cell that the simulated netlist did not have takes the rate
# of the pin that drives it, since a buffer passes its input's edges. The wires are the sign-off's typical
# extraction where POWER_SPEF names one, else the flow's placement estimate.
#
# Environment: FLOW_BUILD, FLOW_SDC, POWER_STAGE (cts, route, eco or final), POWER_ACTIVITY (activity.tcl of a
# sign-off run), POWER_SPEF (optional), POWER_OUT (report file), POWER_CELLS (optional: a file for the names of
# the trees' cells, one a line, to sum the sign-off's own power report over)
source flow/lib.tcl
foreach name {POWER_STAGE POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_power: $name is not set" }
}
if {![file exists $::env(POWER_ACTIVITY)]} { error "clock_power: no activity at $::env(POWER_ACTIVITY)" }
flow_open $::env(POWER_STAGE) {typical}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} { read_spef $::env(POWER_SPEF) }

# The activity file sets one array entry a pin and then applies them all; only the entries are taken here.
namespace eval ::so {}
set input [open $::env(POWER_ACTIVITY)]
set entries 0
while {[gets $input line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set ::power_activity([string map {\\ {}} $name]) [list $density $duty]
        incr entries
    }
}
close $input
if {!$entries} { error "clock_power: no activity entries in $::env(POWER_ACTIVITY)" }
foreach port {clk_core clk_ring} {
    if {![info exists ::power_activity($port)]} { error "clock_power: no activity for the clock pin $port" }
}

# Densities are in transitions a second; the command takes them a nanosecond.
proc power_set {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc power_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc power_key {pin} { string map {\\ {} / .} [get_full_name $pin] }

set block [ord::get_db_block]
set queue {}
foreach port {clk_core clk_ring} {
    lappend queue [list [[$block findBTerm $port] getNet] {*}$::power_activity($port)]
}
set tree {}
set inherited 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net density duty
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dly|slgcp|lgcp)} $master]} continue
        dict set tree [$inst getName] $master
        set pin [power_pin $iterm]
        if {[info exists ::power_activity([power_key $pin])]} {
            power_set $pin {*}$::power_activity([power_key $pin])
        } else {
            power_set $pin $density $duty
            incr inherited
        }
        set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : ([string match *gcp* $master] ? "GCLK" : "X")}]]
        set pin [power_pin $output]
        if {[info exists ::power_activity([power_key $pin])]} {
            lassign $::power_activity([power_key $pin]) out_density out_duty
        } elseif {[string match *gcp* $master]} {
            error "clock_power: the clock gate [$inst getName] has no simulated activity"
        } else {
            set out_density $density
            set out_duty [expr {[string match *inv* $master] ? 1.0 - $duty : $duty}]
            incr inherited
        }
        power_set $pin $out_density $out_duty
        lappend queue [list [$output getNet] $out_density $out_duty]
    }
}

set total 0.0
set power {}
set count {}
foreach {name master} $tree {
    lassign [sta::instance_power [get_cells [string map {[ \\[ ] \\]} $name]] [sta::cmd_scene]] internal switching leakage sum
    dict incr count $master
    dict set power $master [expr {([dict exists $power $master] ? [dict get $power $master] : 0.0) + $sum}]
    set total [expr {$total + $sum}]
}
set out [open $::env(POWER_OUT) w]
puts $out "clock tree power at typical, stage $::env(POWER_STAGE), wires [expr {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne "" ? "from $::env(POWER_SPEF)" : "estimated at placement"}]"
foreach master [lsort [dict keys $power]] {
    puts $out [format "%-18s %6d cells %8.3f mW" $master [dict get $count $master] [expr {[dict get $power $master] * 1e3}]]
}
puts $out [format "clock trees: %d cells, %.3f mW; %d pins took their driver's activity" [dict size $tree] [expr {$total * 1e3}] $inherited]
close $out
if {[info exists ::env(POWER_CELLS)] && $::env(POWER_CELLS) ne ""} {
    set out [open $::env(POWER_CELLS) w]
    foreach name [lsort [dict keys $tree]] { puts $out [string map {\\ {}} $name] }
    close $out
}
flow_note [format "clock_power: %d cells, %.3f mW" [dict size $tree] [expr {$total * 1e3}]]
