kind = "block"
kit = "asap7"
cells = 114000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# The 256x256 figure is a planning figure: twice the 256x128's, for twice the bits per access.
fakeram7_256x256 = 10.0
fakeregfile_128x64 = 2.0
fakeram7_64x28 = 0.6

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORTS
[[timing.port]]
name = ["quad_*", "dmd_req_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["dmd_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_bank_bytes_per_cycle"
min = 60.8

# OUTLINE
# The 32 KB derivative at the requirements' 52% starting utilization, with a 1.25:1 core. The ceiling is the die of
# that utilization for a synthesized cell area up to 12% above the estimate.
[[goal]]
figure = "die_area_um2"
max = 40000
