# Band partition, placed six times in tabla_eq

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[vars]
workload = "test=virus"

# core clock 1.35 GHz in function and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# outline fixed at RTL freeze: 106.000 x 106.380 um, from the synthesized
# cells, scan growth and both SRAMs at 63% utilization of the core
[[goal]]
figure = "die_area_um2"
max = 11277.0

[limits]
# 0.7% of the 2.4% at virus power (3% at 1.25 times); the top has the rest
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# sign-off power and IR drop are the virus's
[power]
workload = "$workload"
