# Hand-off view check

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(VIEW_OUT)
# Figures agree within 5%, and a figure under 0.1 ns within 5 ps, below which a share is only rounding.
set tolerance 0.05
set floor 0.005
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
proc view_ports {netlist} {
    set ports {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
            set width [expr {$high eq "" ? 0 : $high - $low + 1}]
            lappend ports [list $direction $name $width]
        } elseif {[regexp {^\s*sg13g2_|^\s*RM_IHPSG13_} $line]} {
            break
        }
    }
    close $channel
    if {![llength $ports]} { error "no port declarations in $netlist" }
    return $ports
}

# Bits of a declared port
proc view_bits {name width} {
    if {$width == 0} { return [list $name] }
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Clock of a port: the ring, its reset and scan chain 15 are on the ring clock
proc view_port_clock {bit} {
    if {[string match ring_* $bit] || $bit in {rst_ring_n scan_in[15] scan_out[15]}} { return clk_ring }
    return clk_core
}

# Constraints of the comparison, the same on both sides
# Port delays are zero and the clocks have no uncertainty, so that a slack reads as the port's own figure. Both
# sides carry the on-chip variation of the functional constraints, which a top applies to the model's arcs. The
# clocks are propagated: with an ideal clock the timer takes the model's clock tree delay out of its arcs, as for
# a tree that is not built yet.
proc view_constrain {} {
    create_clock -name clk_core -period 6.1035 [get_ports clk_core]
    create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_drive 0 [all_inputs]
    set_load 0.010 [all_outputs]
    foreach {direction name width} [concat {*}$::ports] {
        foreach bit [view_bits $name $width] {
            if {$bit in {clk_core clk_ring test_mode scan_en}} continue
            set clock [view_port_clock $bit]
            if {$direction eq "input"} {
                set_input_delay 0.0 -clock $clock [get_ports $bit]
            } else {
                set_output_delay 0.0 -clock $clock [get_ports $bit]
            }
        }
    }

    # Reset assertion is asynchronous, so the functional constraints and the model have no hold from the resets.
    set_false_path -hold -from [get_ports [list rst_core_n rst_ring_n]]
}

proc view_derate {} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05
}

# Port figures: setup and hold at inputs, latest and earliest clock to output, in ns
# With zero port delays, an input's setup is the period less its slack and its hold the negative of its hold
# slack; an output's latest arrival is the period less its slack, and its earliest arrival its hold slack.
proc view_port_figures {} {
    set figures {}
    set periods {clk_core 6.1035 clk_ring 40.0}
    foreach {direction name width} [concat {*}$::ports] {
        foreach bit [view_bits $name $width] {
            if {$bit in {clk_core clk_ring test_mode scan_en}} continue
            set period [dict get $periods [view_port_clock $bit]]
            set port [get_ports $bit]
            set late [get_property $port slack_max]
            set early [get_property $port slack_min]
            if {$direction eq "input"} {
                if {[string is double -strict $late] && abs($late) < 1e20} {
                    dict set figures "setup $bit" [expr {$period - $late}]
                }
                if {[string is double -strict $early] && abs($early) < 1e20} {
                    dict set figures "hold $bit" [expr {-$early}]
                }
            } else {
                if {[string is double -strict $late] && abs($late) < 1e20} {
                    dict set figures "output_late $bit" [expr {$period - $late}]
                }
                if {[string is double -strict $early] && abs($early) < 1e20} {
                    dict set figures "output_early $bit" $early
                }
            }
        }
    }
    return $figures
}

# Early and late clock arrival at a pin
proc view_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
    list $early $late
}

# Least early and most late arrival of a clock at its registers and memories, clock gates aside
proc view_block_latency {clock} {
    set earliest {}
    set latest {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered -rise_clock $clock] {
        if {[string match sg13g2_slgcp* [get_property [$pin instance] ref_name]]} continue
        set times [view_arrival $pin $clock]
        if {![llength $times]} continue
        lassign $times early late
        lappend earliest $early
        lappend latest $late
    }
    if {![llength $latest]} { return {} }
    puts "views: $clock reaches [llength $latest] register and memory clock pins"
    list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]
}

# Clock tree delays of the model at zero input slew, from the rising edge that clocks every register
proc view_model_latency {library clock} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { error "no pin $clock in $library" }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start $end]
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $group]
        if {$at < 0} { error "no $kind at $clock in $library" }
        set table_at [string first cell_rise $group $at]
        if {$table_at < 0 || ![regexp -start $table_at {values\("([-0-9.e]+)} $group -> value]} {
            error "no cell_rise of $kind at $clock in $library"
        }
        lappend found $value
    }
    return $found
}

set netlist $view_dir/$design_top.v
set ports [view_ports $netlist]
set figure_file $out_dir/block_$corner.txt

if {$side eq "block"} {
    # Routed block with the parasitics that the views were written from
    lassign [dict get $corner_libs $corner] cell_lib memory_suffix
    read_liberty [kit_view lib $cell_lib.lib]
    foreach memory $memories { read_liberty [kit_view lib ${memory}_$memory_suffix.lib] }
    read_verilog $netlist
    link_design $design_top
    # VIEW_SPEF names other parasitics of the block, such as the sign-off's own extraction.
    set spef $view_dir/${design_top}_$corner.spef
    if {[info exists ::env(VIEW_SPEF)]} { set spef $::env(VIEW_SPEF) }
    read_spef $spef
    view_constrain
    puts "views: block at $corner, parasitics from $spef"

    # Clock latency as a Liberty table gives it, without on-chip variation
    set figures {}
    foreach clock {clk_core clk_ring} {
        set latency [view_block_latency $clock]
        if {![llength $latency]} { error "no clock arrival at the registers of $clock" }
        dict set figures "latency_min $clock" [lindex $latency 0]
        dict set figures "latency_max $clock" [lindex $latency 1]
    }

    # Port figures with on-chip variation
    view_derate
    set figures [dict merge $figures [view_port_figures]]
    set channel [open $figure_file w]
    dict for {key value} $figures { puts $channel "$key $value" }
    close $channel
    puts "views: [dict size $figures] figures of the block at $corner in $figure_file"
    exit 0
}

# Model at the same corner, in a wrapper that brings every pin out to a port of the same name
set library $view_dir/${design_top}_$corner.lib
set wrapper $out_dir/wrapper.v
set channel [open $wrapper w]
puts $channel "module view_top ([join [lmap port $ports { lindex $port 1 }] {, }]);"
foreach port $ports {
    lassign $port direction name width
    puts $channel [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
}
puts $channel "  $design_top u_block ([join [lmap port $ports { format {.%s(%s)} [lindex $port 1] [lindex $port 1] }] {, }]);"
puts $channel "endmodule"
close $channel
read_liberty $library
read_verilog $wrapper
link_design view_top
view_constrain
view_derate
puts "views: model [file tail $library]"
set model [view_port_figures]
foreach clock {clk_core clk_ring} {
    lassign [view_model_latency $library $clock] least most
    dict set model "latency_min $clock" $least
    dict set model "latency_max $clock" $most
}

# Compare with the block's figures
if {![file exists $figure_file]} { error "no block figures $figure_file: run the block side first" }
set block {}
set channel [open $figure_file]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} { error "unreadable line in $figure_file: $line" }
    dict set block "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $channel
set report [open $out_dir/compare_$corner.txt w]
puts $report [format "%-14s %-22s %9s %9s %7s" figure port block model error]
set compared 0
set worst 0.0
set worst_key ""
dict for {key value} $block {
    if {![dict exists $model $key]} {
        miss "$key: in the block at $corner, not in the model"
        continue
    }
    set other [dict get $model $key]
    set error [expr {abs($other - $value) / max(abs($value), $floor / $tolerance)}]
    puts $report [format "%-14s %-22s %9.4f %9.4f %6.2f%%" {*}$key $value $other [expr {100 * $error}]]
    incr compared
    if {$error > $worst} {
        set worst $error
        set worst_key $key
    }
    if {$error > $tolerance} {
        miss [format "%s at %s: model %.4f ns, block %.4f ns, %.1f%% apart" $key $corner $other $value [expr {100 * $error}]]
    }
}
dict for {key value} $model {
    if {![dict exists $block $key]} { miss "$key: in the model at $corner, not in the block" }
}
close $report
if {$compared == 0} { miss "no figure compared at $corner" }
if {$misses == 0} {
    pass [format "views at %s: %d figures within %.0f%% of the block, the worst %s at %.2f%%" \
        $corner $compared [expr {100 * $tolerance}] $worst_key [expr {100 * $worst}]]
}
puts "views: $corner: $compared figures compared, $misses outside, table in $out_dir/compare_$corner.txt"
exit [expr {$misses ? 1 : 0}]
