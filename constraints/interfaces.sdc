# Dowitcher interfaces

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Chip stream, south to north
set chip_inputs [get_ports {s_chip_tdata[*] s_chip_tid[*] s_chip_tuser s_chip_tvalid}]
set chip_outputs [get_ports {m_chip_tdata[*] m_chip_tid[*] m_chip_tuser m_chip_tvalid}]
set_input_delay {*}$core_outside -max 2.2 $chip_inputs
set_input_delay {*}$core_outside -min 0.0 $chip_inputs
set_output_delay {*}$core_outside -max 2.2 $chip_outputs
set_output_delay {*}$core_outside -min 0.0 $chip_outputs

# Tap records, from the copy below and to the copy above
set record_inputs [get_ports {s_rec_tdata[*] s_rec_tlast s_rec_tvalid m_rec_tready}]
set record_outputs [get_ports {m_rec_tdata[*] m_rec_tlast m_rec_tvalid s_rec_tready}]
set_input_delay {*}$core_outside -max 2.2 $record_inputs
set_input_delay {*}$core_outside -min 0.0 $record_inputs
set_output_delay {*}$core_outside -max 2.2 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan chains, 0 to 14 on the core clock and 15 on the ring clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2.2 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.2 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2.2 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2.2 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# Crossings between the clocks
set crossing_bound 6.1035

# The ring port holds each frame's address and data for a whole frame, and config_registers samples them only
# after its two-stage synchronizer has seen the toggle flag. Bound the crossing to one core period, so that data
# and flag arrive together, and drop the hold check, which has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning; the maximum delay above keeps the bound.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The core reset status reaches the ring port only through a synchronizer. Bound it to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold between asynchronous clocks has no meaning; the maximum delay above keeps the bound.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# scan_en also shifts chain 15 on the ring clock, and it holds still for a whole ring clock cycle around each
# shift edge. Bound its path to the ring registers by the ring ports' 16 ns in place of one core period.
set_max_delay -ignore_clock_latency 16.0 -from [get_ports scan_en] -to [get_clocks clk_ring]

# Asynchronous resets
# Each reset input is timed against its own clock like any other port, and the bound below covers its paths.
set_input_delay {*}$core_outside -max 2.2 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside -max 2.2 [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports rst_ring_n]

# The reset inputs are asynchronous and assert without a clock. In test mode each port drives every register of
# its domain through the synchronizer's bypass, and the tester moves it only between shift cycles of 40 ns, so
# the bound from the ports is half a shift cycle.
set reset_bound 20.0
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_core_n rst_ring_n}]
# Reset assertion is asynchronous, so hold from the reset ports has no meaning; the bound above stays.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
