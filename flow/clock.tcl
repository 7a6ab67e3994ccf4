# Clock measurements and the memory branch

# Early and late arrival of a clock's rise at a pin, at one corner; empty where it does not arrive
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
    list $early $late
}

# Clock pins of the registers of a clock: no macros and no clock gates
proc clock_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match sg13g2_slgcp* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# Insertion delay figures of a clock at a corner: least, mean and most late arrival, and the spread of the mean
proc clock_insertion {clock corner} {
    set lates {}
    set mids {}
    foreach pin [clock_register_pins $clock] {
        set times [clock_arrival $pin $clock $corner]
        if {![llength $times]} continue
        lassign $times early late
        lappend lates $late
        lappend mids [expr {($early + $late) / 2}]
    }
    if {![llength $lates]} { return {} }
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    dict create count [llength $lates] least [tcl::mathfunc::min {*}$lates] most [tcl::mathfunc::max {*}$lates] \
        mean $mean spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
}

# Memory clock pins, with the nets they were on
proc clock_memory_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![flow_is_macro $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
            lappend found $iterm [$iterm getNet]
        }
    }
    return $found
}

# Lead of memory clock pins over the mean register clock, midway between early and late
proc clock_lead {iterms mean corner} {
    set leads {}
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [clock_arrival $pin clk_core $corner] early late
        lappend leads [expr {$mean - ($early + $late) / 2}]
    }
    return $leads
}

# Put one buffer between a net and its loads but the instances named, next to its driver
# The net keeps its name and its driver, and the new buffer drives the loads on a net of the given name.
proc clock_delay_ahead {net cell name keep} {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} { lappend loads $iterm }
    }
    lassign [$driver getLocation] x y
    set buffer [clock_buffer $name $cell [expr {$x + [flow_dbu 10.0]}] $y $net]
    set output [[$buffer findITerm X] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $buffer
}

# Put one buffer behind a driver, taking all loads of its net
proc clock_delay_behind {driver cell name} {
    set net [[$driver findITerm X] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    lassign [$driver getLocation] x y
    set buffer [clock_buffer $name $cell [expr {$x + [flow_dbu 10.0]}] $y $net]
    set output [[$buffer findITerm X] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $buffer
}

# A placed clock buffer or inverter on an input net, driving a new net of the given name
# The buffer takes the name with _buffer behind it: a net and an instance of one name are read as one in SPEF.
proc clock_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    return $buffer
}

# Clock gates of the layout
proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    return $gates
}

# Centre of an instance in DBU
proc clock_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Move each clock gate to the centroid of the cells that its gated clock reaches
proc clock_gates_to_centroids {} {
    set moved 0
    foreach gate [clock_gates] {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [clock_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {!$count} continue
        set master [$gate getMaster]
        $gate setLocation [expr {round($sum_x / $count - [$master getWidth] / 2)}] \
            [expr {round($sum_y / $count - [$master getHeight] / 2)}]
        incr moved
    }
    return $moved
}

# Clock pins of the registers and memories below a net, through buffers, inverters and clock gates, and the
# gated nets on the way
proc clock_cone {net} {
    set sinks {}
    set gated {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                lappend gated $output
                lappend pending $output
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $sinks $gated
}

# Mean of the early and late clock arrival over the register clock pins below a net, at a corner
proc clock_mean_below {net clock corner} {
    set total 0.0
    set count 0
    foreach iterm [lindex [clock_cone $net] 0] {
        if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} continue
        set times [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $clock $corner]
        if {![llength $times]} continue
        set total [expr {$total + [tcl::mathop::+ {*}$times] / 2}]
        incr count
    }
    expr {$count ? $total / $count : "nan"}
}

# Put one buffer in front of an instance's input A, beside it
proc clock_delay_before {inst cell name} {
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set buffer [clock_buffer $name $cell [expr {$x - [flow_dbu 10.0]}] $y $net]
    $input disconnect
    $input connect [[$buffer findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]] getNet]
    return $buffer
}

# Size the tree cells that drive flip-flops alone down to a smaller cell of their kind
# The tree builder gives nearly every cluster of eight registers an sg13g2_inv_16 or sg13g2_buf_16.
proc clock_size_leaves {sizes} {
    set db [ord::get_db]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $sizes $master]} continue
        set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        set leaf 1
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
        }
        if {!$leaf} continue
        $inst swapMaster [$db findMaster [dict get $sizes $master]]
        incr count
    }
    return $count
}

# Estimate the wires at placement on one of two sets of values
# The fit to the sign-off's parasitics is the flow's own set. The maximum rules' set scales it by the ratio that
# the kit's maximum extraction rules gave over the sign-off's own at slow.
proc clock_estimate {kind {source placement}} {
    flow_set_rc
    if {$kind eq "maximum"} {
        set resistance_scale [dict get $::max_rules_scale resistance]
        set capacitance_scale [dict get $::max_rules_scale capacitance]
        foreach corner $::flow_corners {
            set scale [expr {[dict get $::corner_capacitance $corner] * $capacitance_scale}]
            foreach {layer resistance capacitance} $::layer_rc {
                set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
                    -capacitance [expr {$capacitance * $scale}]
            }
            set_wire_rc -corner $corner -signal -resistance [expr {[lindex $::signal_wire_rc 0] * $resistance_scale}] \
                -capacitance [expr {[lindex $::signal_wire_rc 1] * $scale}]
            set_wire_rc -corner $corner -clock -resistance [expr {[lindex $::clock_wire_rc 0] * $resistance_scale}] \
                -capacitance [expr {[lindex $::clock_wire_rc 1] * $scale}]
        }
    }
    estimate_parasitics -$source
}

# Region of the tap grid that holds a point in DBU, as column and row
proc clock_region {x y} {
    set column [expr {min(3, max(0, int([flow_um $x] / ($::die_width / 4))))}]
    set row [expr {min(3, max(0, int([flow_um $y] / ($::die_height / 4))))}]
    list $column $row
}

# Band of the slot buffer stack that holds a point in DBU, empty outside the stack's width
# The stack's SRAMs cut its width into bands that a tree can reach only from the side.
proc clock_band {x y} {
    if {![info exists ::stack_edges]} {
        set ::stack_edges {}
        set ::stack_span {}
        foreach inst [flow_find_insts {u_slot_buffer.u_sram_*.u_macro}] {
            set box [$inst getBBox]
            lappend ::stack_edges [$box yMax]
            lappend ::stack_span [$box xMin] [$box xMax]
        }
    }
    if {$x < [tcl::mathfunc::min {*}$::stack_span] || $x > [tcl::mathfunc::max {*}$::stack_span]} { return "" }
    set band 0
    foreach edge $::stack_edges {
        if {$y >= $edge} { incr band }
    }
    return $band
}

# Group of the tap grid that holds a point in DBU: its region, and its band where it lies in the slot buffer stack
proc clock_group {x y} {
    set group [join [clock_region $x $y] _]
    set band [clock_band $x $y]
    expr {$band eq "" ? $group : "${group}_band_$band"}
}

# Copy a clock gate for each tap group that holds its loads, each copy at the centroid of its group's loads
# The largest group keeps the gate. Every copy takes the gate's inputs, and its loads move to a net of its own.
proc clock_gate_copies {gate} {
    set block [ord::get_db_block]
    set groups {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [clock_centre [$iterm getInst]] x y
        dict lappend groups [clock_group $x $y] $iterm
    }
    set sizes {}
    dict for {region loads} $groups { lappend sizes [list $region [llength $loads]] }
    set order [lmap entry [lsort -integer -decreasing -index 1 $sizes] { lindex $entry 0 }]
    set copies {}
    foreach region $order {
        set loads [dict get $groups $region]
        if {$region eq [lindex $order 0]} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$region"]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "GCLK" || [$iterm getNet] eq "NULL"} continue
                [$copy findITerm $pin] connect [$iterm getNet]
            }
            set output [odb::dbNet_create $block "[$gate getName]_copy_${region}_clock"]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            lappend copies $copy
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $loads {
            lassign [clock_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set master [$copy getMaster]
        $copy setLocation [expr {round($sum_x / [llength $loads] - [$master getWidth] / 2)}] \
            [expr {round($sum_y / [llength $loads] - [$master getHeight] / 2)}]
        $copy setPlacementStatus PLACED
    }
    return $copies
}

# Put each clock gate beside the root buffer of its gated tree
proc clock_gates_to_roots {} {
    set moved 0
    foreach gate [clock_gates] {
        set loads {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_} [[[lindex $loads 0] getMaster] getName]]} continue
        lassign [[lindex $loads 0] getLocation] x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
        incr moved
    }
    return $moved
}

# Size up the driver of each clock net with a load pin over the slew aim, one step
proc clock_repair_slews {aim} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
        sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$driver eq "" || $worst <= $aim || ![dict exists $sizes [[$driver getMaster] getName]]} continue
        $driver swapMaster [[ord::get_db] findMaster [dict get $sizes [[$driver getMaster] getName]]]
        incr count
    }
    return $count
}


# Register clock pins below a clock cell's output, through the tree's buffers, inverters and gates
proc clock_sinks_below {inst} {
    set sinks {}
    set stack [list $inst]
    while {[llength $stack]} {
        set cell [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set master [[$cell getMaster] getName]
        set output [$cell findITerm [expr {[string match *inv* $master] ? "Y" : ([string match *gcp* $master] ? "GCLK" : "X")}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[string match sg13g2_*df* $load_master]} {
                lappend sinks [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp)} $load_master] && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend stack $load
            }
        }
    }
    return $sinks
}

# Size the tree builder's cells down where their registers clock early
# A cell steps down one size at a time while every pin on its output keeps its slew within the aim, and the
# latest register below it stays within the target, at slow on the maximum rules' wire values. The builder drives
# most nets with a large cell, whose input and internal power the clock pays at every edge; the steps spend only
# the room that the earlier branches have below the latest register, so that the latency stays.
# A smaller cell feels its wire more: each step adds its rise in drive resistance times the part of the wire's
# capacitance that the maximum rules put over the fit, and no register may gather more than the budget of it, so
# that the tree reads much the same on either extraction. The resistances are the slopes of the slow Liberty's
# delays between 0.05 and 0.1 pF at a 0.12 ns input edge, in kilohms.
# Leaf cells go first, since they are the most and each step moves only their own registers.
proc clock_size_by_slack {clock aim target budget {passes 3}} {
    set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2
        sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_2}
    set resistance {sg13g2_buf_2 2.02 sg13g2_buf_4 1.18 sg13g2_buf_8 0.59 sg13g2_buf_16 0.30
        sg13g2_inv_2 2.04 sg13g2_inv_4 1.37 sg13g2_inv_8 0.71 sg13g2_inv_16 0.36}
    set over_fit [expr {1.0 - 1.0 / [dict get $::max_rules_scale capacitance]}]
    set db [ord::get_db]
    set register_pins {}
    foreach pin [clock_register_pins $clock] {
        dict set register_pins [string map {\\ {}} [get_full_name $pin]] $pin
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        if {![dict exists $smaller [[$inst getMaster] getName]]} continue
        set sinks {}
        foreach sink [clock_sinks_below $inst] {
            if {[dict exists $register_pins $sink]} { lappend sinks $sink }
        }
        if {[llength $sinks]} { lappend cells [list $inst [llength $sinks] $sinks] }
    }
    set cells [lsort -integer -index 1 $cells]
    set gathered {}
    set count 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set changed 0
        foreach entry $cells {
            lassign $entry inst size sinks
            set master [[$inst getMaster] getName]
            if {![dict exists $smaller $master]} continue
            set latest 0.0
            set most 0.0
            foreach sink $sinks {
                set latest [expr {max($latest, [get_property [dict get $register_pins $sink] arrival_max_rise])}]
                if {[dict exists $gathered $sink]} { set most [expr {max($most, [dict get $gathered $sink])}] }
            }
            if {$latest >= $target} continue
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            with_output_to_variable text { report_net -digits 5 [get_nets [[$output getNet] getName]] }
            if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire]} {
                error "clock_size_by_slack: no wire capacitance for [[$output getNet] getName]"
            }
            set next [dict get $smaller $master]
            set added [expr {([dict get $resistance $next] - [dict get $resistance $master]) * $wire * $over_fit}]
            if {$most + $added > $budget} continue
            set pins {}
            foreach sink $sinks { lappend pins [dict get $register_pins $sink] }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
            }
            $inst swapMaster [$db findMaster $next]
            set worst 0.0
            foreach pin $pins {
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            set latest 0.0
            if {$worst <= $aim} {
                foreach sink $sinks { set latest [expr {max($latest, [get_property [dict get $register_pins $sink] arrival_max_rise])}] }
            }
            if {$worst > $aim || $latest > $target} {
                $inst swapMaster [$db findMaster $master]
                continue
            }
            foreach sink $sinks {
                dict set gathered $sink [expr {([dict exists $gathered $sink] ? [dict get $gathered $sink] : 0.0) + $added}]
            }
            incr changed
        }
        incr count $changed
        if {!$changed} break
    }
    return $count
}

# Put delay cells in front of each leaf cell whose earliest flip-flop is more than the aim ahead of the latest
# flip-flop of the clock, as far as its latest flip-flop allows, and share them higher up the tree where they can
# Each leaf cell (a buffer or inverter that drives flip-flops alone) needs as many cells as bring its earliest
# flip-flop within the aim, two at most, as long as its latest flip-flop stays 20 ps inside the latest of the
# clock. The tree's buffers and inverters are then taken from the top down: one whose clock reaches only leaf cells
# that all still need a cell takes the least of their needs in front of itself, and each of those leaves needs that
# many fewer. Every leaf so gets the cells that it needs, and a branch whose leaves all need them takes them once.
# A cell in front of a larger buffer delays its branch by more or less than the step, so a second call with
# shared 0 times the tree again and trims the leaf cells alone.
proc clock_trim_early {clock corner aim cell step {shared 1}} {
    set leaves {}
    set latest 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set mids {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
                set mids {}
                break
            }
            set times [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $clock $corner]
            if {![llength $times]} {
                set mids {}
                break
            }
            lappend mids [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
        }
        if {$driver eq "" || ![llength $mids] || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
        lappend leaves [list $driver [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids]]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$mids])}]
    }
    set bound [expr {$latest - $aim}]
    set need {}
    foreach leaf $leaves {
        lassign $leaf driver early late
        dict set need [$driver getName] 0
        if {$early >= $bound} continue
        dict set need [$driver getName] \
            [expr {max(0, min(int(ceil(($bound - $early) / $step)), int(floor(($latest - 0.02 - $late) / $step)), 2))}]
    }
    # The tree's buffers and inverters with their depth and the leaf cells below them; a cell whose clock also
    # reaches a flip-flop that no leaf cell drives, or any other cell, is passed over
    set nodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        if {[dict exists $need [$inst getName]]} {
            set below [list [$inst getName]]
        } elseif {!$shared} {
            continue
        } else {
            set below {}
            set other 0
            set stack [list $inst]
            while {[llength $stack] && !$other} {
                set node [lindex $stack end]
                set stack [lrange $stack 0 end-1]
                set master [[$node getMaster] getName]
                set output [$node findITerm [expr {[string match *inv* $master] ? "Y" : ([string match *gcp* $master] ? "GCLK" : "X")}]]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                foreach iterm [[$output getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {[dict exists $need [$load getName]]} {
                        lappend below [$load getName]
                    } elseif {[regexp {^sg13g2_(buf|inv|slgcp)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                        lappend stack $load
                    } else {
                        set other 1
                    }
                }
            }
            if {$other || ![llength $below]} continue
        }
        set depth 0
        set up $inst
        while {$depth < 64} {
            set input [$up findITerm [expr {[string match *gcp* [[$up getMaster] getName]] ? "CLK" : "A"}]]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set driver ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|slgcp)} [[$driver getMaster] getName]]} break
            set up $driver
            incr depth
        }
        lappend nodes [list $inst $depth $below]
    }
    set count 0
    foreach entry [lsort -integer -index 1 $nodes] {
        lassign $entry inst depth below
        set cells 2
        foreach name $below { set cells [expr {min($cells, [dict get $need $name])}] }
        if {$cells < 1} continue
        for {set index 1} {$index <= $cells} {incr index} {
            clock_delay_before $inst $cell "[[$inst findITerm A] getNet]_trim_[incr count]"
        }
        foreach name $below { dict set need $name [expr {[dict get $need $name] - $cells}] }
    }
    return $count
}
