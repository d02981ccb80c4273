# Carrier partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # ceiling: twice the planned 16,000

[timing]
max_delay_ns = 8.14                # longest bound on an asynchronous input (reset)

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.14
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 0.6                  # 0.75% at 1.25 x peak power; the top has 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline frozen at RTL freeze: 1,162.56 x 778.68 um, 1.5:1 at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 905300
