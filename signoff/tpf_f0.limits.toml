kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 5.0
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
# Revision F's tile, 5% below revision E's 21,630 um2.
[[goal]]
figure = "die_area_um2"
max = 20550

# AREA
# Standard cells 5% below revision E's 8,192 um2.
[[goal]]
figure = "cell_area_um2"
max = 7780

# POWER
# Standard-cell power at the workload no higher than revision E's 12.10 mW (clock tree, registers and logic).
[[goal]]
figure = "stdcell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 12.1
