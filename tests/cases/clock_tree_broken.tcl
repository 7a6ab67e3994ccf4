# Broken clock tree for the clock report

source [file join [file dirname [info script]] .. .. flow lib.tcl]
flow_read_views {slow}
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Three core registers and one memory, the first of each by name
set registers {}
foreach cell [all_registers -clock clk_core -edge_triggered -cells] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} { lappend registers [get_full_name $cell] }
}
set registers [lsort $registers]
if {[llength $registers] < 3} { error "broken tree: fewer than three core registers" }
lassign $registers on_port behind_chain on_leaf
set memory ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { set memory $inst; break }
}
if {$memory eq ""} { error "broken tree: no memory" }

# Hang the first register straight on the clock port, ahead of the whole tree
set pin [[$block findInst $on_port] findITerm CLK]
$pin disconnect
$pin connect [[$block findBTerm clk_core] getNet]

# Put twenty small buffers in front of the second register's clock
set pin [[$block findInst $behind_chain] findITerm CLK]
set net [$pin getNet]
lassign [[$block findInst $behind_chain] getLocation] x y
$pin disconnect
for {set index 0} {$index < 20} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] broken_clock_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block broken_clock_delay_$index]
    [$buffer findITerm X] connect $net
}
$pin connect $net

# Move the first memory's clock pin from its own branch onto the third register's leaf
set leaf [[[$block findInst $on_leaf] findITerm CLK] getNet]
set memory_pin [$memory findITerm A_CLK]
$memory_pin disconnect
$memory_pin connect $leaf

write_db $::env(CLOCK_BROKEN_DATABASE)
puts "broken tree: $on_port on the clock port, $behind_chain behind 20 buffers, [$memory getName] on the leaf [$leaf getName]"
