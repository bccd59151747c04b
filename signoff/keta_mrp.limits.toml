# Keta-MRP top level: limits from the specification

kind = "block"
kit = "asap7"

# planned size of the top's own logic is about 14,000 cells
cells = 28000

[limits]
# the 3% static drop is shared: 2.0% at the top, 0.9% in a slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[timing.port]]
name = ["spill_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the testbench

[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 12
