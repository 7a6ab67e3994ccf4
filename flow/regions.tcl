# Floorplan regions

# Region boxes in um: the quarters of the west and east columns, and the center column between the bus channels
proc regions_boxes {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [flow_um [$die xMax]]
    set height [flow_um [$die yMax]]
    set slot [lindex [flow_find_insts {u_slot_buffer.u_sram_0.u_macro}] 0]
    set west [expr {[flow_um [[$slot getBBox] xMin]] - $::bus_channel_um}]
    set east [expr {[flow_um [[$slot getBBox] xMax]] + $::bus_channel_um}]
    set middle [expr {$height / 2}]
    return [list \
        west_south [list 0 0 $west $middle] \
        west_north [list 0 $middle $west $height] \
        east_south [list $east 0 $width $middle] \
        east_north [list $east $middle $width $height] \
        center [list $west 0 $east $height]]
}

# Overlap of two boxes in um2
proc regions_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

# Cell area over free area in each region, by cell centres
proc regions_report {stage} {
    set block [ord::get_db_block]
    set boxes [regions_boxes]
    set file [open $::build_dir/reports/$stage.regions.txt w]
    puts $file [format "%-10s %12s %12s %8s" region cells_um2 free_um2 density]
    dict for {name box} $boxes {
        set free [regions_overlap $box $box]
        foreach inst [$block getInsts] {
            if {[flow_is_macro $inst]} {
                set bbox [$inst getBBox]
                set free [expr {$free - [regions_overlap $box [list [flow_um [$bbox xMin]] [flow_um [$bbox yMin]] [flow_um [$bbox xMax]] [flow_um [$bbox yMax]]]]}]
            }
        }
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            set free [expr {$free - [regions_overlap $box [list [flow_um [$bbox xMin]] [flow_um [$bbox yMin]] [flow_um [$bbox xMax]] [flow_um [$bbox yMax]]]]}]
        }
        set area 0.0
        lassign $box x1 y1 x2 y2
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
            if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
            set bbox [$inst getBBox]
            set cx [flow_um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
            set cy [flow_um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
            if {$cx < $x1 || $cx >= $x2 || $cy < $y1 || $cy >= $y2} continue
            set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
        }
        set density [expr {$free > 0 ? $area / $free : 0}]
        puts $file [format "%-10s %12.0f %12.0f %8.3f" $name $area $free $density]
        flow_figure $stage density_$name [format %.3f $density]
    }
    close $file
}
