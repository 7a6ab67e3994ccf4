# Dowitcher: hold delay off the branches that cross into another clock

# The hold repair after the tree puts its delay cells behind a register's output and hangs on them every load that
# shares the register's net. The ring port's registers are shifted by scan chain 15 on the ring clock, whose 1.0 ns
# hold uncertainty asks for about 1 ns of delay on each of their scan inputs, and the same nets also feed the
# crossings into the core clock's staging registers. Those crossings carry no hold check and are bounded at one
# core period, so the chains' delay of about 2.7 ns at slow only takes from their bound: on the kit's maximum rules
# the crossing from u_ring_port.ring_data[6] missed it by 0.327 ns in shift (run r83). With the move below, the
# worst crossing there has +0.212 ns and u_ring_port.ring_data[6]'s +1.27 ns (run r89).
#
# For each chain of hold cells behind a register, each load on the chain that reaches a register of another clock
# is moved ahead of the chain, onto the register's own net. Where such a load also reaches registers of the
# register's own clock, each of those registers gets at its pin a copy of the chain's cells ahead of the load, so
# that its hold path keeps the delay that it had. Chain cells that are left without a load are removed. The hold
# repair of the ECO then meets any hold path that the move changed.
#
# Returns the nets whose pins changed, for their wires to be routed again.

proc hold_branch_clocks {inst} {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} { return {} }
    return [lsort -unique [lmap clock [get_property [sta::db_to_sta_pin $clock_iterm] clocks] {get_name $clock}]]
}

proc hold_branches_move {} {
    set block [ord::get_db_block]
    set changed_nets {}
    set moved 0
    set copies 0
    set removed 0
    set kept 0
    set endpoint_delay [dict create]
    foreach head [$block getInsts] {
        if {![string match hold* [$head getName]]} continue
        set head_input [$head findITerm A]
        if {$head_input eq "NULL" || [$head_input getNet] eq "NULL"} continue
        set driver_net [$head_input getNet]
        set driver ""
        foreach iterm [$driver_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match hold* [$driver getName]]} continue
        set driver_clocks [hold_branch_clocks $driver]
        if {![llength $driver_clocks]} continue

        # The chain, and the loads on each of its nets with the chain's cells ahead of them
        set chain {}
        set cell $head
        set branches {}
        while {$cell ne ""} {
            lappend chain $cell
            set output_net [[$cell findITerm X] getNet]
            set next ""
            foreach iterm [$output_net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$next eq "" && [string match hold* [[$iterm getInst] getName]]} {
                    set next [$iterm getInst]
                } else {
                    lappend branches [list $iterm $chain]
                }
            }
            set cell $next
        }

        foreach branch $branches {
            lassign $branch iterm ahead
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set own {}
            set other 0
            set port 0
            foreach endpoint [get_fanout -from [sta::db_to_sta_pin $iterm] -endpoints_only -flat] {
                if {[catch {sta::sta_to_db_pin $endpoint} endpoint_iterm] || $endpoint_iterm in {NULL ""}} {
                    set port 1
                    continue
                }
                set clocks [hold_branch_clocks [$endpoint_iterm getInst]]
                if {[llength $clocks] && $clocks ne $driver_clocks} {
                    incr other
                } else {
                    lappend own $endpoint
                }
            }
            # A load that also reaches a port keeps its delay, as a port's pin takes no copy of the chain
            if {!$other || $port} { incr kept; continue }
            lappend changed_nets [[$iterm getNet] getName] [$driver_net getName]
            $iterm disconnect
            $iterm connect $driver_net
            incr moved
            flow_note [format "hold branches: %s moved ahead of %d hold cells behind %s, %d pins of its own clock" \
                $pin_name [llength $ahead] [$driver getName] [llength $own]]
            set masters [lmap cell $ahead {[$cell getMaster] getName}]
            foreach endpoint $own {
                if {[dict exists $endpoint_delay $endpoint]} {
                    if {[llength [dict get $endpoint_delay $endpoint]] >= [llength $masters]} continue
                }
                dict set endpoint_delay $endpoint $masters
            }
        }
    }

    # Copies of the chains ahead of the pins of the registers' own clock
    dict for {endpoint masters} $endpoint_delay {
        set endpoint_iterm [sta::sta_to_db_pin $endpoint]
        foreach master $masters {
            lappend changed_nets [[$endpoint_iterm getNet] getName]
            insert_buffer -buffer_cell $master -load_pins $endpoint -buffer_name hold_branch -net_name hold_branch
            incr copies
        }
        lappend changed_nets [[$endpoint_iterm getNet] getName]
        flow_note "hold branches: [llength $masters] delay cells ahead of [get_full_name $endpoint]"
    }

    # Chain cells left without a load
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match hold* [$inst getName]]} continue
            set output_net [[$inst findITerm X] getNet]
            if {$output_net eq "NULL"} continue
            set loads 0
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads || [llength [$output_net getBTerms]]} continue
            set input_net [[$inst findITerm A] getNet]
            if {$input_net ne "NULL"} { lappend changed_nets [$input_net getName] }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            incr removed
            set again 1
        }
    }

    flow_note "hold branches: $moved loads moved ahead of their chains, $kept kept, $copies delay cells copied to own-clock pins, $removed chain cells removed"
    flow_figure eco hold_branch_loads_moved $moved
    flow_figure eco hold_branch_cells_copied $copies
    flow_figure eco hold_branch_cells_removed $removed
    set names {}
    foreach name [lsort -unique $changed_nets] {
        if {[$block findNet $name] ne "NULL"} { lappend names $name }
    }
    return $names
}
