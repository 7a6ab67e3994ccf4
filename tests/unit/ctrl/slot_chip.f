../../../rtl/reset_synchronizer.sv
../../../rtl/chip_port.sv
../../../rtl/sram_1p_256x48.sv
../../../rtl/slot_buffer.sv
../../../tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
slot_chip_tb.sv
