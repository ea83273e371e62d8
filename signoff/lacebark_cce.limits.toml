# Lacebark-CCE, the specification's limits for the flat block
kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram7_64x256 = 3.0 }

[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# forwarded by the sensor PHY, 1.0 GHz + 100 ppm at its fastest
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 0.9999
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift, every clock pin at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# west, source-synchronous, counted from rx_clk at the pin
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.15, 0.65]
against = "pin"

# east
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# north
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, and every port in shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# throughput and the row latency, from the bench's workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 16

[[goal]]
figure = "bench_row_latency_cycles"
max = 48

# outline fixed at RTL freeze from the 53% utilization: 274.320 x 171.450 um
[[goal]]
figure = "die_area_um2"
min = 47032
max = 47033
