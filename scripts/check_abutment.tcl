# Abutment timing from the models

set corner $::env(ABUT_CORNER)
set library $::env(ABUT_LIBRARY)
set netlist $::env(ABUT_NETLIST)
set out_dir $::env(ABUT_OUT)
file mkdir $out_dir
set misses 0

proc pass {text} {
    puts "PASS  $text"
}

proc miss {text} {
    incr ::misses
    puts "FAIL  $text"
}

# Port declarations of the hand-off netlist: direction, name and width
proc abut_ports {netlist} {
    set ports {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
            lappend ports $name [list $direction [expr {$high eq "" ? 0 : $high - $low + 1}]]
        } elseif {[regexp {^\s*sg13g2_|^\s*RM_IHPSG13_} $line]} {
            break
        }
    }
    close $channel
    if {![dict size $ports]} { error "no port declarations in $netlist" }
    return $ports
}

proc abut_range {width} {
    expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}
}

# Column of two copies
# The lower copy's north outputs drive the upper copy's south inputs, and the upper copy's s_rec_tready goes back
# down to the lower copy's m_rec_tready. Clocks, resets and test controls are shared.
set ports [abut_ports $netlist]
set shared {clk_core clk_ring rst_core_n rst_ring_n test_mode scan_en}
set links {
    m_chip_tdata s_chip_tdata m_chip_tid s_chip_tid m_chip_tuser s_chip_tuser m_chip_tvalid s_chip_tvalid
    m_rec_tdata s_rec_tdata m_rec_tlast s_rec_tlast m_rec_tvalid s_rec_tvalid s_rec_tready m_rec_tready
    ring_out_data ring_in_data ring_out_frame ring_in_frame scan_out scan_in
}
set inner {}
set lower {}
set upper {}
dict for {from to} $links {
    if {![dict exists $ports $from] || ![dict exists $ports $to]} { error "no port $from or $to in $netlist" }
    lassign [dict get $ports $from] direction width
    set net "link_$from"
    lappend inner "  wire [abut_range $width]$net;"
    if {$from eq "s_rec_tready"} {
        dict set upper $from $net
        dict set lower $to $net
    } else {
        dict set lower $from $net
        dict set upper $to $net
    }
}
set top_ports {}
set declarations {}
foreach name $shared {
    lappend top_ports $name
    lappend declarations "  input $name;"
    dict set lower $name $name
    dict set upper $name $name
}
dict for {name port} $ports {
    lassign $port direction width
    foreach {copy side} {lower south upper north} {
        if {[dict exists [set $copy] $name]} continue
        set top_name "${side}_$name"
        lappend top_ports $top_name
        lappend declarations "  $direction [abut_range $width]$top_name;"
        dict set $copy $name $top_name
    }
}
set wrapper $out_dir/column.v
set channel [open $wrapper w]
puts $channel "module column ([join $top_ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel [join $inner "\n"]
foreach {copy instance} {lower u_south upper u_north} {
    set pins [lmap {pin net} [set $copy] { format {.%s(%s)} $pin $net }]
    puts $channel "  dowitcher $instance ([join $pins {, }]);"
}
puts $channel "endmodule"
close $channel

read_liberty $library
read_verilog $wrapper
link_design column
puts "abutment: two copies of [file tail $library] at $corner"

# Functional constraints of the column
# Both copies take their clocks at the same edge, so that only the uncertainty stands for the chip's skew.
create_clock -name clk_core -period 6.1035 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.18 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 1.0 [get_clocks clk_ring]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 [get_ports [list test_mode scan_en]]
set_drive 0 [all_inputs]

# Setup and hold over each link between the copies
set report [open $out_dir/abutment_$corner.txt w]
puts $report [format "%-16s %-16s %5s %9s %9s" from to bits setup_ns hold_ns]
set compared 0
dict for {from to} $links {
    set net_pattern [expr {[lindex [dict get $ports $from] 1] ? "link_$from\[*\]" : "link_$from"}]
    set nets [get_nets $net_pattern]
    set bits [llength $nets]
    set setup {}
    set hold {}
    foreach net $nets {
        set pin [lindex [get_pins -of_objects $net -filter "direction==input"] 0]
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
            if {![llength $ends]} {
                miss "$kind at [get_full_name $pin]: no path, the link is not timed"
                continue
            }
            lappend $kind [get_property [lindex $ends 0] slack]
        }
    }
    if {![llength $setup] || ![llength $hold]} continue
    set worst_setup [tcl::mathfunc::min {*}$setup]
    set worst_hold [tcl::mathfunc::min {*}$hold]
    puts $report [format "%-16s %-16s %5d %9.3f %9.3f" $from $to $bits $worst_setup $worst_hold]
    incr compared $bits
    if {$worst_setup < 0} { miss [format "setup from %s to %s at %s: %.3f ns" $from $to $corner $worst_setup] }
    if {$worst_hold < 0} { miss [format "hold from %s to %s at %s: %.3f ns" $from $to $corner $worst_hold] }
}
close $report
puts [exec cat $out_dir/abutment_$corner.txt]
if {$compared == 0} { miss "no link timed at $corner" }
if {$misses == 0} { pass "abutment at $corner: $compared links between the copies meet setup and hold" }
exit [expr {$misses ? 1 : 0}]
