+incdir+../../../model
../../../model/dowitcher_model_pkg.sv
../../../tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
../../../tb/models/sg13g2_slgcp_1.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_2p_256x32.sv
../../../rtl/engine_forget_factor.sv
../../../rtl/engine_round_shift.sv
../../../rtl/engine_reciprocal.sv
../../../rtl/rls_engine.sv
../../../rtl/error_combiner.sv
engine_tb.sv
