../../../rtl/synchronizer.sv
../../../rtl/reset_synchronizer.sv
../../../rtl/ring_port.sv
../../../rtl/config_registers.sv
ring_config_tb.sv
