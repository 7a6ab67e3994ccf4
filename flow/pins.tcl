# Dowitcher pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [flow_um [$die xMax]]
set die_height [flow_um [$die yMax]]
set engine_width [flow_um [[[ord::get_db] findMaster $engine_memory] getWidth]]
set slot_width [flow_um [[[ord::get_db] findMaster $slot_memory] getWidth]]
set slot_west [expr {($die_width - $slot_width) / 2}]
set slot_east [expr {$slot_west + $slot_width}]
set bus_channel $bus_channel_um
set edge_layer Metal2
set side_layer Metal3

# Place a pin on a track of its layer
proc pins_place {name layer x y} {
    if {$layer eq "Metal3"} {
        set y [expr {0.21 + 0.42 * round(($y - 0.21) / 0.42)}]
    } else {
        set x [expr {0.48 * round($x / 0.48)}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Spread mirrored pairs over a stretch of the south and north edges
proc pins_mirror {pairs from to} {
    global edge_layer die_height
    set count [expr {[llength $pairs] / 2}]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach {south north} $pairs {
        set x [expr {$from + ($index + 0.5) * $step}]
        pins_place $south $edge_layer $x 0.0
        pins_place $north $edge_layer $x $die_height
        incr index
    }
}

# Ring and chip stream in the west bus channel
set west_pairs {ring_in_frame ring_out_frame}
for {set bit 0} {$bit < 8} {incr bit} { lappend west_pairs "ring_in_data\[$bit\]" "ring_out_data\[$bit\]" }
lappend west_pairs s_chip_tvalid m_chip_tvalid s_chip_tuser m_chip_tuser
for {set bit 0} {$bit < 2} {incr bit} { lappend west_pairs "s_chip_tid\[$bit\]" "m_chip_tid\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pairs "s_chip_tdata\[$bit\]" "m_chip_tdata\[$bit\]" }
pins_mirror $west_pairs [expr {$slot_west - $bus_channel_um}] $slot_west

# Tap records in the east bus channel
set east_pairs {s_rec_tready m_rec_tready s_rec_tvalid m_rec_tvalid s_rec_tlast m_rec_tlast}
for {set bit 0} {$bit < 64} {incr bit} { lappend east_pairs "s_rec_tdata\[$bit\]" "m_rec_tdata\[$bit\]" }
pins_mirror $east_pairs $slot_east [expr {$slot_east + $bus_channel_um}]

# Scan chains under the slot buffer, in chain order west to east
set scan_pairs {}
for {set chain 0} {$chain < 16} {incr chain} { lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]" }
pins_mirror $scan_pairs [expr {$slot_west + 20.0}] [expr {$slot_east - 20.0}]

# Clocks at the middle of the west edge, with resets and test pins beside them
set side_pitch 10.0
set side_order {test_mode rst_core_n clk_core clk_ring rst_ring_n scan_en}
set index 0
foreach name $side_order {
    pins_place $name $side_layer 0.0 [expr {$die_height / 2 + ($index - 2.5) * $side_pitch}]
    incr index
}

# Every port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$bterm getName] has no place" }
}
flow_note "pins: [llength [$block getBTerms]] ports placed"
