+incdir+model
model/dowitcher_model_pkg.sv
tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
tb/models/sg13g2_slgcp_1.sv
tests/unit/top/tb_top.sv
