# Keta-MRP match slice: limits from the specification

kind = "block"
kit = "asap7"

# planned size of one slice is about 22,000 cells with four SRAMs
cells = 44000

[limits]
# the slice's share of the 3% static drop
ir_drop_pct = 0.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

# clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
