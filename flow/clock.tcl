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

# Put one buffer between a clock port and the loads of its net but those named, next to the port
proc clock_delay_root {port cell index keep} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} { lappend loads $iterm }
    }
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [clock_buffer ${port}_root_delay_$index $cell [expr {$x + [flow_dbu 10.0] * $index}] $y $net]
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

# A placed clock buffer on an input net, driving a new net of the given name
# The buffer takes the name with _buffer behind it: a net and an instance of one name are read as one in SPEF.
proc clock_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    return $buffer
}
