kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5
fakeram7_128x64 = 0.6
fakeram7_256x32 = 0.6

[timing]
max_delay_ns = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.041667
uncertainty_ns = [0.008, 0.03125]

[[timing.clock]]
name = ["clk_d2"]
modes = ["func"]
period_ns = 2.083334
uncertainty_ns = [0.008, 0.0625]

[[timing.clock]]
name = ["clk_d4"]
modes = ["func"]
period_ns = 4.166667
uncertainty_ns = [0.008, 0.125]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_core", "ring_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.20, 1.88]
output_ns = [0.10, 1.88]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.15, 1.35]
output_ns = [0.15, 1.35]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_block_128"
max = 20.0

[[goal]]
figure = "bench_cycles_per_block_256"
max = 28.0

[[goal]]
figure = "die_area_um2"
max = 41600.0
