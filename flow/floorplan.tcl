# Dowitcher floorplan

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

flow_read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
flow_set_rc
flow_constrain
set block [ord::get_db_block]
set db [ord::get_db]

# Cell area with scan
# Flops count at the area of their scan twins, for the report against the frozen outline.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[dict exists $scan_twins [$master getName]]} { set master [$db findMaster [dict get $scan_twins [$master getName]]] }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set macro_area [flow_macro_area]

# Outline fixed at RTL freeze
# The placed area at freeze, 2,337,820 um2 of cells with tree and repairs and 475,933 um2 of SRAMs, at 62% and
# 3:2 gives 2,614.08 x 1,742.58 um on whole rows of 3.78 um and sites of 0.48 um.
set die_width 2614.08
set die_height 1742.58
flow_note [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, die %.2f x %.2f um" \
    $cell_area $macro_area $die_width $die_height]

# Die, core and rows
# The die is a whole number of rows and sites, which keeps the ratio within 0.02% of 3:2. The core is inset by
# half a row from the south and north edges, so that its 460 rows put a VSS rail on both edges, and by three sites
# from the west and east edges, so that the rows' N-well stays inside. Copies stacked in a column then meet VSS to
# VSS, 3.78 um apart.
# The rows are made here, since the floorplan command snaps a core to whole rows from the die's corner. The core
# spans the die's width, so that the engine memories can stand flush with the west and east edges.
set row_inset 1.89
set site_inset 1.44
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site CoreSite
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] { odb::dbRow_destroy $row }
set row_count [expr {round(($die_height - 2 * $row_inset) / 3.78)}]
set site_count [expr {round(($die_width - 2 * $site_inset) / 0.48)}]
if {$row_count % 2} { error "floorplan: $row_count rows, the north rail would be VDD" }
for {set index 0} {$index < $row_count} {incr index} {
    odb::dbRow_create $block ROW_$index $site [flow_dbu $site_inset] [flow_dbu [expr {$row_inset + 3.78 * $index}]] \
        [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [flow_dbu 0.48]
}
set core [odb::Rect]
$core init 0 [flow_dbu $row_inset] [flow_dbu $die_width] [flow_dbu [expr {$die_height - $row_inset}]]
$block setCoreArea $core

# Tracks on the rows' grid, none on the outline
# The grid has 0.48 um in x and 0.42 um in y, offset as the rows are. The tracks next to the edges are left
# out, so that no wire crosses the outline, and two copies' edge wires stand 0.22 um apart.
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [odb::dbTrackGrid_create $block [$tech findLayer $layer]]
    $grid addGridPatternX [flow_dbu 0.48] [expr {round($die_width / 0.48) - 1}] [flow_dbu 0.48]
    $grid addGridPatternY [flow_dbu 0.21] [expr {round($die_height / 0.42)}] [flow_dbu 0.42]
}
foreach {layer offset pitch} {TopMetal1 1.64 2.28 TopMetal2 2.0 4.0} {
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}
flow_set_layers

# Engine memories at the corners, pins towards the midline
# The pins lie on the macro's south edge, so the south pair is mirrored about x. The memories are flush with the
# west and east edges and stand on the core's south and north edges, half a row inside the die.
set engine_corners {0 {west south} 1 {west north} 2 {east south} 3 {east north}}
foreach inst [flow_find_insts {g_engine\[*\].u_engine.u_sram.u_macro}] {
    regexp {g_engine\[(\d+)\]} [flow_plain_name $inst] -> engine
    lassign [dict get $engine_corners $engine] side half
    set width [flow_um [[$inst getMaster] getWidth]]
    set height [flow_um [[$inst getMaster] getHeight]]
    set x [expr {$side eq "west" ? 0.0 : $die_width - $width}]
    set y [expr {$half eq "south" ? $row_inset : $die_height - $row_inset - $height}]
    set orientation [expr {$half eq "south" ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Slot buffer memories stacked in the center column
# Each page's pair faces a shared channel, and the midline stays free for the clock trunk.
set pair_channel 50.0
set midline_gap 200.0
set slot_width [flow_um [[$db findMaster $slot_memory] getWidth]]
set slot_height [flow_um [[$db findMaster $slot_memory] getHeight]]
set slot_x [expr {0.01 * round(($die_width - $slot_width) / 2 / 0.01)}]
set stack_height [expr {4 * $slot_height + 2 * $pair_channel + $midline_gap}]
set stack_y [expr {0.01 * round(($die_height - $stack_height) / 2 / 0.01)}]
set slot_places [list \
    0 [list $stack_y MX] \
    1 [list [expr {$stack_y + $slot_height + $pair_channel}] R0] \
    2 [list [expr {$stack_y + 2 * $slot_height + $pair_channel + $midline_gap}] MX] \
    3 [list [expr {$stack_y + 3 * $slot_height + 2 * $pair_channel + $midline_gap}] R0]]
foreach inst [flow_find_insts {u_slot_buffer.u_sram_*.u_macro}] {
    regexp {u_sram_(\d+)} [flow_plain_name $inst] -> index
    lassign [dict get $slot_places $index] y orientation
    place_macro -macro_name [$inst getName] -location [list $slot_x $y] -orientation $orientation -exact
}
foreach inst [$block getInsts] {
    if {[flow_is_macro $inst]} { $inst setPlacementStatus FIRM }
}

# Keep-out for the chip's process monitor
# It scales with the die from its place on the planned 2,556 x 1,704 um outline, and stays 2 um south of the
# midline, inside the south-east quarter.
set keepout [list [expr {1950.0 * $die_width / 2556.0}] [expr {min(700.0 * $die_height / 1704.0, $die_height / 2 - 152.0)}]]
lappend keepout [expr {[lindex $keepout 0] + 200.0}] [expr {[lindex $keepout 1] + 150.0}]
lassign [lmap value $keepout { flow_dbu $value }] keep_x1 keep_y1 keep_x2 keep_y2
set blockage [odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}
flow_note [format "floorplan: keep-out from (%.2f, %.2f) to (%.2f, %.2f) um" {*}$keepout]

# Rows cut at macros and at the keep-out
# Rows that cross the keep-out are split, so that no Metal1 rail runs through it.
set macro_halo 4.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} continue
    if {[$box xMax] <= $keep_x1 || [$box xMin] >= $keep_x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set end_x [$box xMax]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {($keep_x1 - $origin_x) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$origin_x + (($keep_x2 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($end_x - $east_start) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orientation HORIZONTAL $east_sites $site_width
    }
}

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Scan flops
# The swap comes before the power grid, which it must not meet.
scan_swap

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

flow_figure floorplan die_width_um $die_width
flow_figure floorplan die_height_um $die_height
flow_figure floorplan keepout_um $keepout
flow_figure floorplan cell_area_um2 [format %.0f $cell_area]
flow_save floorplan
