# Dowitcher placement

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]
flow_open floorplan

# Lead of the memory clocks
# Behind the tree the memory clocks lead the mean register clock by about 0.75 ns. Placement and its repairs
# see that lead as a negative latency at the memory clock pins, so that they don't pull the read registers.
set memory_lead 0.75
set_clock_latency [expr {-$memory_lead}] [get_pins {*/A_CLK */B_CLK}]

# Buffers at the ports
buffer_ports

# First placement, for the stitch by place
set density 0.60
global_placement -density $density -skip_io
flow_note "place: first global placement done"
scan_stitch

# Timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $density
flow_note "place: timing-driven placement done"

# Read registers at their memory pins
# A memory's clock to output takes 5.6 ns of the 6.1 ns cycle at slow. Placement times the read with the tree's
# mean lead, which a register on an early leaf does not get, so each register behind a data output is moved to
# its pin here and legalized beside it, before its other loads can pull it away.
set read_registers 0
foreach memory [[ord::get_db_block] getInsts] {
    if {![flow_is_macro $memory]} continue
    foreach output [$memory getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pin [$output getBBox]
        foreach load [[$output getNet] getITerms] {
            set register [$load getInst]
            if {[$register getId] == [$memory getId] || ![[$register getMaster] isSequential]} continue
            if {[[$load getMTerm] getName] ne "D"} continue
            $register setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
            incr read_registers
        }
    }
}
flow_note "place: $read_registers read registers moved to their memory pins"
flow_figure place read_registers_at_pins $read_registers

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

lassign [flow_report_timing place] setup tns hold
flow_figure place setup_slack_ns $setup
flow_figure place tns_ns $tns
flow_figure place hold_slack_ns $hold
set utilization [expr {([flow_cell_area] + [flow_macro_area]) / [flow_core_area]}]
flow_figure place utilization [format %.4f $utilization]
flow_figure place cell_area_um2 [format %.0f [flow_cell_area]]
flow_note [format "place: utilization %.1f%%" [expr {100 * $utilization}]]
regions_report place
flow_save placed
