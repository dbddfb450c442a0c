kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeram7_128x64 = 2.5

[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "axr_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "axw_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[goal]]
figure = "bench_read_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_write_lines_per_cycle"
min = 1.0

# Frozen outline: die 355.840 x 222.464 um, from 58.0% starting utilization at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 79162
