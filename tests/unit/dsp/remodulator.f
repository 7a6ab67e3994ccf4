+incdir+../../../model
../../../model/dowitcher_model_pkg.sv
../../../tb/models/sg13g2_slgcp_1.sv
../../../rtl/clock_gate.sv
../../../rtl/remodulator.sv
remodulator_tb.sv
