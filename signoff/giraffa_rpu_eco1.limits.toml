kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"   # every target is at SS, 0.63 V, 100 C, the static drop included

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64 = 3.0

# CLOCKS BY MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS BY MODE
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "slot_loss_pct"
value = "100 * (bench_record_cycles - bench_schedule_cycles) / bench_record_cycles"
max = 4.0

[[goal]]
figure = "bench_schedule_cycles"
min = 4
max = 6

[[goal]]
figure = "bench_latency_cycles"
max = 64

# OUTLINE AT RTL FREEZE
# Five to one at 46% starting utilization on the frozen RTL gives a
# 409.05 x 81.81 um core inside a 411.21 x 83.97 um die (34,529 um2).
[[goal]]
figure = "die_area_um2"
max = 34600
