# Burst separator engine partition: the specification's limits

kind = "block"
kit = "sky130hd"

# own cells of one engine, about 14,000 estimated
cells = 28000

[limits]
# the 3% budget on each rail is shared with the top, which has 2%
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# functional clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# scan shift clock
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]
