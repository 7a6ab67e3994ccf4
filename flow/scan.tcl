# Scan insertion

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 16
set scan_core_chains 15
set scan_band_um 20.0
set scan_port_buffer sg13g2_buf_2

# Net of a port, made if the RTL left the port unconnected
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net on a pin, made if the pin is open
proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Swap every flop for its scan twin, enable on scan_en
# The twin has two pins more, so the flop is made anew under its own name and takes over its connections.
proc scan_swap {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $name]} continue
        set twin [$db findMaster [dict get $scan_twins $name]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
        [$flop findITerm SCE] connect $enable
        incr count
    }
    flow_note "scan: $count flops swapped for scan flops"
    return $count
}

# Clock of a flop, by the port its clock net comes from through buffers and gates
proc scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$cell findITerm $pin]
            if {$candidate ne "NULL"} { set input $candidate; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# A flop that must not end a chain: the first stage of a synchronizer, or a flop loaded from a constant or a port
proc scan_first_stage {inst clock clocks} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[dict exists $clocks [$driver getName]] && [dict get $clocks [$driver getName]] ne $clock} { return 1 }
    }
    return 0
}

# A buffer beside a scan port, between the port and the chain
# The ports were buffered before the chains joined them, and every port that switches needs its own buffer.
proc scan_port_buffer {port chain_net direction} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set die [$block getDieArea]
    set y [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? $y + [flow_dbu 5.0] : $y - [flow_dbu 5.0]}]
    set name [string map {[ "" ] ""} $port]_scan
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block $name]
    if {$direction eq "input"} {
        [$buffer findITerm A] connect [$bterm getNet]
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm X] connect $net
        $bterm connect $net
    }
    return $net
}

# Remove the tie cell of a net that nothing reads any more
proc scan_drop_idle_tie {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} return
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
}

# Order flops south to north in bands, east and west in turn
proc scan_order {insts} {
    set band [flow_dbu $::scan_band_um]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {$y / $band}] $x $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        dict lappend rows [lindex $entry 0] $entry
    }
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set entries [dict get $rows $row]
        if {!$east} { set entries [lreverse $entries] }
        foreach entry $entries { lappend ordered [lindex $entry 2] }
        set east [expr {!$east}]
    }
    return $ordered
}

# Stitch the chains by place: 0 to 14 in strips of the core clock's flops, 15 on the ring clock
proc scan_stitch {} {
    global scan_core_chains
    set block [ord::get_db_block]
    set clocks {}
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} continue
        set clock [scan_clock_of $inst]
        dict set clocks [$inst getName] $clock
        switch -- $clock {
            clk_core { lappend core $inst }
            clk_ring { lappend ring $inst }
            default { error "scan: [$inst getName] has no clock from a port" }
        }
    }

    # Cut the core flops into strips of equal count, west to east
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core]
    set total [llength $by_x]
    set chains {}
    for {set k 0} {$k < $scan_core_chains} {incr k} {
        set first [expr {$k * $total / $scan_core_chains}]
        set last [expr {($k + 1) * $total / $scan_core_chains - 1}]
        lappend chains [list clk_core [scan_order [lrange $by_x $first $last]]]
    }
    lappend chains [list clk_ring [scan_order $ring]]

    set report [open $::build_dir/reports/scan_chains.txt w]
    puts $report "chain clock length first last"
    set k 0
    foreach chain $chains {
        lassign $chain clock members
        if {![llength $members]} { error "scan: chain $k is empty" }

        # Keep a synchronizer's first stage off the chain's end
        set end [expr {[llength $members] - 1}]
        for {set at $end} {$at >= 0} {incr at -1} {
            if {![scan_first_stage [lindex $members $at] $clock $clocks]} break
        }
        if {$at < 0} { error "scan: chain $k has no flop that may end it" }
        if {$at != $end} {
            set safe [lindex $members $at]
            set members [lreplace $members $at $at]
            lappend members $safe
        }

        # Connect the chain from its south pin to its north pin, each through a buffer
        scan_port_net "scan_in\[$k\]"
        set previous [scan_port_buffer "scan_in\[$k\]" "" input]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [scan_pin_net $inst Q]
        }
        set port [$block findBTerm "scan_out\[$k\]"]
        set output [$port getNet]
        if {$output ne "NULL"} {
            $port disconnect
            scan_drop_idle_tie $output
        }
        scan_port_buffer "scan_out\[$k\]" $previous output
        puts $report "$k $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
        incr k
    }
    close $report
    flow_note "scan: [llength $chains] chains stitched, [llength $core] core and [llength $ring] ring flops"
}
