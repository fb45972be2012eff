kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_port_write_rate"
min = 1.0

[[goal]]
figure = "bench_workload_link_rate"
min = 0.2

[[goal]]
figure = "bench_workload_drops"
max = 0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline at RTL freeze: a 1.5:1 core at 52% starting utilization, 113.94 x 170.91 um die
[[goal]]
figure = "die_area_um2"
max = 19500
