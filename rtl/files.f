+incdir+model
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/sram_1p_256x48.sv
rtl/sram_2p_256x32.sv
rtl/chip_port.sv
rtl/slot_buffer.sv
rtl/ring_port.sv
rtl/config_registers.sv
rtl/slot_sequencer.sv
rtl/midamble_estimator.sv
rtl/detector.sv
rtl/remodulator.sv
rtl/engine_round_shift.sv
rtl/engine_forget_factor.sv
rtl/engine_reciprocal.sv
rtl/rls_engine.sv
rtl/error_combiner.sv
rtl/record_merge.sv
rtl/dowitcher.sv
