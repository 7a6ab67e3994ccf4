# Dowitcher-CE: the specification's limits for the block dowitcher after its functional ECO (the same as the block's)
kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.1035
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_slot_cycles"
max = 110592

# Outline fixed at RTL freeze: the placed area of cells and SRAMs at 62% utilization, 3:2, on whole rows and
# sites (2,614.08 x 1,742.58 um)
[[goal]]
figure = "die_area_um2"
min = 4554000
max = 4557000
