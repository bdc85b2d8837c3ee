kind = "block"
kit = "asap7"

# about 14,000 cells of the top's own planned; synthesis settings alone move the count by half
cells = 28000

[limits]
# 3% per rail in all, of which 2% in the top and 1% inside each partition
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "time_in*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "lane*_ready"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "lane*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# neighbouring blocks drive and load every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the workload's lowest port rate: one 64-byte frame every 6 cycles
[[goal]]
figure = "bench_port_mframes_per_s"
min = 148.8

# the workload's longest latency from last beat in to descriptor out, lanes ready
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# the strip that follows from the partitions' outline at 52% utilisation, with channels,
# ends and bands at 12 um (4 um on the south edge)
[[goal]]
figure = "die_area_um2"
max = 200500
