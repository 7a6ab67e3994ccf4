# Dowitcher clocks

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# Uncertainty
set_clock_uncertainty -setup 0.18 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 1.0 [get_clocks clk_ring]

# Propagate behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Electrical limits
# The clock transition limit holds at every pin of both trees, at every corner (specification, clock distribution).
set_max_fanout 8 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]
