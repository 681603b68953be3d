# Top level with its own logic; partitions count as macros
kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "plane_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[goal]]
figure = "bench_hit_ops_per_kcycle"
min = 4000

[[goal]]
figure = "bench_same_address_int_ops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_same_address_fp_ops_per_kcycle"
min = 333

[[goal]]
figure = "bench_hit_latency_int_cycles"
max = 12

[[goal]]
figure = "bench_hit_latency_fp_cycles"
max = 14

# Bounding box of the L, derived from the partitions' outlines with
# channels of at most 12 um and the quarter notch
[[goal]]
figure = "die_area_um2"
max = 125000
