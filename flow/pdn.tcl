# Dowitcher power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the block's supply pins
# The straps end at the core's south and north edges, and the outer pair stands 5.04 um inside the west and east
# edges, so that no strap comes within the TopMetal1 spacing of a neighbour's.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 7.04
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across each memory's Metal4 supply pins
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 16.0 -offset 6.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

pdngen
flow_note "pdn: grid built"

# Keep the block's supply pins on TopMetal1 alone
# Rails and straps that end at the die edge come out as pins too, which the chip must not join. Each pin is
# made again from its TopMetal1 shapes.
set dropped 0
foreach name {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] eq "TopMetal1"} {
                    lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    incr dropped
                }
            }
            odb::dbBPin_destroy $bpin
            foreach shape $kept {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin {*}$shape
                $pin setPlacementStatus FIRM
            }
        }
    }
}
flow_note "pdn: $dropped supply pin shapes off TopMetal1 dropped"
