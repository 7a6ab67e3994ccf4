# Flow library

source [file join [file dirname [info script]] setup.tcl]
set ::flow_started [clock seconds]

# Report progress with the time since start
proc flow_note {text} {
    set seconds [expr {[clock seconds] - $::flow_started}]
    puts [format "flow: %4d:%02d %s" [expr {$seconds / 60}] [expr {$seconds % 60}] $text]
    flush stdout
}

# Read the kit and the memories at every corner
proc flow_read_views {{corners {slow fast}}} {
    global tech_lef cell_lef kit_ref memories corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach memory $memories { read_lef [kit_view lef $memory.lef] }
    define_corners {*}$corners
    set ::flow_corners $corners
    foreach corner $corners {
        lassign [dict get $corner_libs $corner] cell_lib memory_suffix
        read_liberty -corner $corner [kit_view lib $cell_lib.lib]
        foreach memory $memories {
            read_liberty -corner $corner [kit_view lib ${memory}_$memory_suffix.lib]
        }
    }
}

# Wire values and cell limits of every step
proc flow_set_rc {} {
    global layer_rc signal_wire_rc clock_wire_rc corner_capacitance dont_use_cells
    foreach corner $::flow_corners {
        set scale [dict get $corner_capacitance $corner]
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance [lindex $signal_wire_rc 0] -capacitance [expr {[lindex $signal_wire_rc 1] * $scale}]
        set_wire_rc -corner $corner -clock -resistance [lindex $clock_wire_rc 0] -capacitance [expr {[lindex $clock_wire_rc 1] * $scale}]
    }
    set_dont_use $dont_use_cells
}

# Wire values of the data repairs: the slow corner on the kit's maximum rules, the fast corner on the fit
# Source none sets the values for the nets that a repair changes and keeps the parasitics already read.
proc flow_estimate_data {source} {
    flow_set_rc
    set resistance_scale [dict get $::max_rules_data_scale resistance]
    set capacitance_scale [expr {[dict get $::corner_capacitance slow] * [dict get $::max_rules_data_scale capacitance]}]
    set clock_scale [expr {[dict get $::corner_capacitance slow] * [dict get $::max_rules_scale capacitance]}]
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -corner slow -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
            -capacitance [expr {$capacitance * $capacitance_scale}]
    }
    set_wire_rc -corner slow -signal -resistance [expr {[lindex $::signal_wire_rc 0] * $resistance_scale}] \
        -capacitance [expr {[lindex $::signal_wire_rc 1] * $capacitance_scale}]
    set_wire_rc -corner slow -clock -resistance [expr {[lindex $::clock_wire_rc 0] * $resistance_scale}] \
        -capacitance [expr {[lindex $::clock_wire_rc 1] * $clock_scale}]
    if {$source ne "none"} { estimate_parasitics -$source }
}

# Read a SPEF of typical capacitance into every corner, scaled as the sign-off scales it
proc flow_read_spef {file} {
    foreach corner $::flow_corners {
        set scale [dict get $::corner_capacitance $corner]
        set copy [file rootname $file]_$corner.spef
        set input [open $file]
        set output [open $copy w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
            }
            puts $output $line
        }
        close $input
        close $output
        if {!$scaled} { error "flow_read_spef: no C_UNIT in $file" }
        read_spef -corner $corner $copy
    }
}

# Routing layers, once the tracks are made
proc flow_set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read the constraints; behind the tree the clocks are propagated
proc flow_constrain {} {
    read_sdc $::env(FLOW_SDC)
}

# Open the database of a stage
proc flow_open {stage {corners {slow fast}}} {
    flow_read_views $corners
    read_db [expr {$stage eq "final" ? "$::build_dir/final/$::design_top" : "$::build_dir/$stage"}].odb
    if {[info exists ::env(FLOW_TREE_BUILT)] || $stage in {cts route eco slews_1 slews_2 eco_2 slews_3 slews final}} {
        set ::clock_tree_built 1
    }
    flow_set_rc
    flow_set_layers
    flow_constrain
    if {$stage ni {floorplan}} { estimate_parasitics -placement }
    flow_note "opened $stage"
}

# Save a stage as database and DEF, so that the next can restart from it
proc flow_save {stage {path ""}} {
    if {$path eq ""} { set path $::build_dir/$stage }
    write_db $path.odb
    write_def $path.def
    flow_note "saved $stage"
}

# Timing figures of a stage, at every corner
proc flow_report_timing {stage} {
    set file $::build_dir/reports/$stage.timing.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    flow_note [format "%s: setup %.3f ns, tns %.2f ns, hold %.3f ns" $stage [sta::time_sta_ui $setup] \
        [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Append a key and value to the stage summary
proc flow_figure {stage key value} {
    set channel [open $::build_dir/reports/$stage.figures a]
    puts $channel "$key $value"
    close $channel
}

# Masters of standard cells, macros and fill
proc flow_is_macro {inst} {
    expr {[[$inst getMaster] getType] eq "BLOCK"}
}

# Area of the placed standard cells in um2, fill and decap aside
proc flow_cell_area {} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc flow_macro_area {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![flow_is_macro $inst]} continue
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc flow_core_area {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    expr {double([$core dx]) * [$core dy] / $units / $units}
}

# Hierarchy name of an instance, without the escapes of its brackets
proc flow_plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# Instances whose hierarchy names match a pattern
proc flow_find_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [flow_plain_name $inst]]} { lappend found $inst }
    }
    return $found
}

proc flow_um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc flow_dbu {um} { expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Checks of a stage that CI holds against the pending list
proc flow_checks {stage} {
    set block [ord::get_db_block]

    # Unconstrained endpoints and ports without delays
    set file $::build_dir/reports/$stage.check_setup.txt
    check_setup -verbose > $file
    set channel [open $file]
    set unconstrained 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Warning: There (?:are|is) (\d+)} $line -> count]} { incr unconstrained $count }
    }
    close $channel
    flow_figure $stage unconstrained_endpoints $unconstrained

    # Macros inside the die, on the manufacturing grid and clear of each other
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[flow_is_macro $inst] ? $inst : ""} }] ""]
    set illegal 0
    foreach macro $macros {
        set box [$macro getBBox]
        lassign [$macro getLocation] x y
        if {![$macro isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || $x % $grid || $y % $grid} {
            flow_note "check: macro [flow_plain_name $macro] is not placed legally"
            incr illegal
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                flow_note "check: macro [flow_plain_name $macro] overlaps [flow_plain_name $other]"
                incr illegal
            }
        }
    }
    flow_figure $stage illegal_macros $illegal

    # Supply pins of every instance on a supply net
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr open_supplies }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $::build_dir/reports/$stage.grid_$net.rpt} message]} {
            flow_note "check: grid of $net: $message"
            incr open_supplies
        }
    }
    flow_figure $stage unconnected_supplies $open_supplies

    # Signal nets without wires
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    flow_figure $stage unrouted_nets $unrouted
}

# Violations listed in a router report
proc flow_count_violations {file} {
    if {![file exists $file]} { error "no router report $file" }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
