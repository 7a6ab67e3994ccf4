# Floorplan and scan check

source [file join [file dirname [info script]] .. flow setup.tcl]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/placed.def"}]
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories { read_lef [kit_view lef $memory.lef] }
read_def $def_file
puts "check_floorplan: $def_file"

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::units} }
proc plain {name} { string map {\\ ""} $name }

# Report one check
proc expect {condition what} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
expect {abs($width / $height - 1.5) < 0.001} [format "die %.2f x %.2f um is 3:2 with long edges south and north" $width $height]
set core [$block getCoreArea]
set inset_y [um [expr {[$core yMin] - [$die yMin]}]]
expect {abs($inset_y - 1.89) < 0.001 && abs([um [expr {[$die yMax] - [$core yMax]}]] - 1.89) < 0.001} \
    [format "core inset by half a row from the south and north edges (%.2f um)" $inset_y]
set row_ys [lsort -unique -integer [lmap row [$block getRows] { [$row getBBox] yMin }]]
expect {[llength $row_ys] % 2 == 0} "[llength $row_ys] rows, an even number, so that both edge rails are VSS"
set row_west [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set row_east [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]
expect {abs([um $row_west] - 1.44) < 0.001 && abs($width - [um $row_east] - 1.44) < 0.001} \
    [format "rows inset by three sites from the west and east edges (%.2f and %.2f um)" [um $row_west] [expr {$width - [um $row_east]}]]

# Utilization: cells and macros over core
set cells 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        dict set macros [plain [$inst getName]] $inst
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set cells [expr {$cells + $area}]
    }
}
set utilization [expr {($cells + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
expect {abs($utilization - 0.62) <= 0.02} [format "utilization %.1f%% is 62%% within 2 points" [expr {100 * $utilization}]]

# Macros: engine memories at the corners, slot buffer memories stacked in the center
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Side of its box that a macro's signal pins lie on: north or south
proc pin_side {inst} {
    lassign [box_of $inst] x1 y1 x2 y2
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
    }
    expr {$sum / $count > ($y1 + $y2) / 2 ? "north" : "south"}
}

set middle [expr {$height / 2}]
set engine_corners {0 {west south} 1 {west north} 2 {east south} 3 {east north}}
set engine_count 0
dict for {name inst} $macros {
    if {![regexp {^g_engine\[(\d+)\]\.u_engine\.u_sram\.u_macro$} $name -> engine]} continue
    incr engine_count
    lassign [dict get $engine_corners $engine] side half
    lassign [box_of $inst] x1 y1 x2 y2
    set flush_x [expr {$side eq "west" ? $x1 == 0 : abs($x2 - $width) < 0.001}]
    set flush_y [expr {$half eq "south" ? abs($y1 - $inset_y) < 0.001 : abs($height - $y2 - $inset_y) < 0.001}]
    expect {$flush_x && $flush_y} "engine $engine memory is flush with the $side edge and the core's $half edge"
    set facing [pin_side $inst]
    expect {($half eq "south") == ($facing eq "north")} "engine $engine memory pins face the midline ($facing side, [$inst getOrient])"
}
expect {$engine_count >= 2 && $engine_count <= 4} "$engine_count engine memories"

set slots {}
dict for {name inst} $macros {
    if {[regexp {^u_slot_buffer\.u_sram_(\d)\.u_macro$} $name -> index]} { dict set slots $index $inst }
}
expect {[dict size $slots] == 4} "four slot buffer memories"
if {[dict size $slots] == 4} {
    set stack {}
    foreach index {0 1 2 3} {
        lassign [box_of [dict get $slots $index]] x1 y1 x2 y2
        expect {abs(($x1 + $x2) / 2 - $width / 2) < 1.0} "slot memory $index stands in the center column"
        lappend stack $y1 $y2
    }
    expect {[lsort -real $stack] eq $stack} "slot memories 0 to 3 are stacked south to north"
    foreach {lower upper} {0 1 2 3} {
        expect {[pin_side [dict get $slots $lower]] eq "north" && [pin_side [dict get $slots $upper]] eq "south"} \
            "slot memories $lower and $upper face their shared channel"
    }
    lassign [box_of [dict get $slots 1]] x1 y1 x2 low
    lassign [box_of [dict get $slots 2]] x1 high x2 y2
    expect {$low < $middle && $high > $middle} "the midline runs between the two pages"
}

# Keep-out: its size and region, with no cell and no Metal1 to Metal4 in it
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box dx]] - 200.0) < 0.01 && abs([um [$box dy]] - 150.0) < 0.01} { set keepout $box }
}
expect {$keepout ne ""} "a placement blockage of 200 x 150 um"
if {$keepout ne ""} {
    set kx1 [um [$keepout xMin]]
    set ky1 [um [$keepout yMin]]
    set kx2 [um [$keepout xMax]]
    set ky2 [um [$keepout yMax]]
    expect {abs($kx1 - 1950.0 * $width / 2556.0) < 0.01 && abs($ky1 - min(700.0 * $height / 1704.0, $middle - 152.0)) < 0.01} \
        [format "keep-out at (%.1f, %.1f) um, scaled from (1950, 700) and held south of the midline" $kx1 $ky1]
    expect {$kx1 > $width / 2 && $ky2 < $middle && ($kx1 + $kx2) / 2 > $width * 0.6} "keep-out lies off center in the east half, in the south-east quarter"
    set inside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} { incr inside }
    }
    expect {$inside == 0} "no instance in the keep-out ($inside found)"
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    expect {[llength [lsort -unique [lsearch -all -inline -regexp $covered {^Metal[1-4]$}]]] == 4} "routing obstructions on Metal1 to Metal4 cover the keep-out"
    set wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                if {![llength [lsearch -all -inline -regexp $layers {^Metal[1-4]$}]]} continue
                if {[$shape xMin] < [$keepout xMax] && [$keepout xMin] < [$shape xMax] && [$shape yMin] < [$keepout yMax] && [$keepout yMin] < [$shape yMax]} { incr wires }
            }
        }
    }
    expect {$wires == 0} "no supply metal on Metal1 to Metal4 in the keep-out ($wires shapes)"
}

# Pins: sides, mirroring and the west edge
proc pin_of {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]
}
set engine_width [um [[[ord::get_db] findMaster $engine_memory] getWidth]]
set pairs {ring_in_frame ring_out_frame s_chip_tvalid m_chip_tvalid s_chip_tuser m_chip_tuser
    s_rec_tready m_rec_tready s_rec_tvalid m_rec_tvalid s_rec_tlast m_rec_tlast}
foreach {bits south north} {8 ring_in_data ring_out_data 2 s_chip_tid m_chip_tid 32 s_chip_tdata m_chip_tdata
    64 s_rec_tdata m_rec_tdata 16 scan_in scan_out} {
    for {set bit 0} {$bit < $bits} {incr bit} { lappend pairs "$south\[$bit\]" "$north\[$bit\]" }
}
set bad_sides {}
set bad_mirrors {}
foreach {south north} $pairs {
    lassign [pin_of $south] sx sy slayer
    lassign [pin_of $north] nx ny nlayer
    if {$sx eq "" || $nx eq ""} { lappend bad_sides "$south/$north missing"; continue }
    if {$sy > 1.0 || $ny < $height - 1.0 || $sx < $engine_width || $sx > $width - $engine_width} { lappend bad_sides $south }
    if {abs($sx - $nx) > 0.0005 || $slayer ne $nlayer} { lappend bad_mirrors "$south/$north" }
}
expect {![llength $bad_sides]} "[expr {[llength $pairs] / 2}] south pins and their north pins lie in the center section between the corner memories [lrange $bad_sides 0 4]"
expect {![llength $bad_mirrors]} "every north pin at the x and on the layer of its south pin [lrange $bad_mirrors 0 4]"
set west_pins {clk_core clk_ring rst_core_n rst_ring_n test_mode scan_en}
foreach name $west_pins {
    lassign [pin_of $name] x y layer
    expect {$x ne "" && $x < 1.0} "$name on the west edge"
}
foreach name {clk_core clk_ring} {
    lassign [pin_of $name] x y layer
    expect {abs($y - $middle) < 0.05 * $height} [format "%s at the middle of the west edge (y %.1f um)" $name $y]
}
set all_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr all_ports } }
expect {[llength $pairs] + [llength $west_pins] == $all_ports} "every one of the $all_ports ports has its place in the plan"

# Layers: signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
expect {$signal_layers eq "Metal2-Metal5" && $clock_layers eq "Metal2-Metal5"} "routing layers $signal_layers for signals and clocks, with Metal1 for pin access"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni {Metal2 Metal3}} { incr high_pins }
        }
    }
}
expect {$high_pins == 0} "signal pins on Metal2 and Metal3"
set supply_pins {}
set top_metal 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] } }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_metal }
        }
    }
}
expect {[llength $supply_pins] && [lsort -unique $supply_pins] eq "TopMetal1"} "block supply pins on TopMetal1 ([llength $supply_pins] on [lsort -unique $supply_pins])"
expect {$top_metal == 0} "TopMetal2 is left to the chip"

# Scan chains: traced from each scan_in through the scan pins to its scan_out
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            foreach pin {CLK A} {
                if {[$cell findITerm $pin] ne "NULL"} { set next [[$cell findITerm $pin] getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

# The next scan pin or scan output reached from a net, through buffers and inverter pairs
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { lappend found [list flop $inst] }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdfrb* [[$inst getMaster] getName]]} { incr scan_flops } }
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set ending ""
    set last ""
    set net $start
    while {$length <= $scan_flops} {
        set next [next_in_chain $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] == 1 && ![llength $ports]} {
            set last [lindex $flops 0 1]
            incr length
            lappend clocks [clock_of $last]
            set net [[$last findITerm Q] getNet]
            if {$net eq "NULL"} { set ending "open Q"; break }
        } elseif {[llength $ports] == 1 && ![llength $flops]} {
            set ending [lindex $ports 0 1]
            break
        } else {
            set ending "a fork or a dead end"
            break
        }
    }
    incr chained $length
    set domains [lsort -unique $clocks]
    set domain [expr {$chain < 15 ? "clk_core" : "clk_ring"}]
    expect {$ending eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to $ending"
    expect {$domains eq $domain} "chain $chain holds $length flops of $domain alone ($domains)"
    if {$chain < 15} { lappend core_lengths $length }
    if {$last ne ""} {
        set d_net [[$last findITerm D] getNet]
        set first_stage 0
        if {$d_net ne "NULL"} {
            if {[llength [$d_net getBTerms]]} { set first_stage 1 }
            foreach iterm [$d_net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { set first_stage 1 }
                if {[$driver findITerm CLK] ne "NULL" && [clock_of $driver] ne [clock_of $last]} { set first_stage 1 }
            }
        }
        expect {!$first_stage} "chain $chain does not end on a synchronizer's first stage ([plain [$last getName]])"
    }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
expect {($longest - $shortest) <= 0.05 * $shortest} "chains 0 to 14 balanced within 5% ($shortest to $longest flops)"
expect {$chained == $scan_flops} "every one of the $scan_flops scan flops is in a chain ($chained chained)"

puts [expr {$failures ? "check_floorplan: $failures check(s) failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
