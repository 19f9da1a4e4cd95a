# Top level: register port, sequencer, MSE and lock, memory BIST, TAP and spine

kind = "block"
kit = "asap7"

# ceiling: twice the planned 30,000 cells of the top's own
cells = 60000

[vars]
workload = "test=virus"

# core clock 1.35 GHz in function and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# register port, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

# TAP
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# samples from the abutting front end
[[timing.port]]
name = ["smp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# LLRs to the FEC decoder
[[timing.port]]
name = ["llr_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# every other port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_lane_gbps"
min = 48.6

# outline fixed at RTL freeze: 694.656 x 123.660 um, the west block, six
# partitions in a row, the channel and the port strip (about 5.6 to 1)
[[goal]]
figure = "die_area_um2"
max = 85902.0

[limits]
# 1.7% of the 2.4% at virus power (3% at 1.25 times); each partition has 0.7%
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sign-off power and IR drop are the virus's
[power]
workload = "$workload"
