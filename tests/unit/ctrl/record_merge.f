../../../rtl/reset_synchronizer.sv
../../../rtl/clock_gate.sv
../../../rtl/record_merge.sv
../../../tb/models/sg13g2_slgcp_1.sv
record_merge_tb.sv
