# crummock_cc_1g, the specification's limits for the 1.0 GHz speed grade of crummock_cc
kind = "block"
kit = "asap7"

# planned size 48,000 cells; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

# SS 0.63 V 100 C, TT, FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# core clock, 1.0 GHz at SS (the 900 MHz grade has its own limits)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# AHB fabric clock, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift, every clock port at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# shader engine ports, 65% of the core cycle outside
[[timing.port]]
name = ["sh_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# L2 slice AXI4 port, 45% outside
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite fabric port
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift, half the shift cycle outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan ports in the functional mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# seven-layer stack: nothing above M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for IR analysis: the 900 MHz figures (1.6 and 0.9 mW) scaled with the clock
[power]
macro_mw = { fakeram_256x64 = 1.78, fakeregfile_64x64 = 1.0, fakeregfile_128x64 = 1.0 }

# miss-stream throughput: min(entries / 160, 0.25) lines per cycle
[[goal]]
figure = "miss_throughput_ratio"
value = "bench_miss_lines_per_cycle / min(bench_miss_entries / 160, 0.25)"
min = 1.0

# uncontended hit latency, core cycles
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# outline fixed at RTL freeze: 1.6:1 at 52% starting utilization, 255.744 x 159.840 um
[[goal]]
figure = "die_area_um2"
min = 40870
max = 40880
