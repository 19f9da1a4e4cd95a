include = "signoff/eq_band.limits.toml"
design = "designs/eq_band.json"

[vars]
# the partition's abstract at release 1.0; a full routed DEF of 1.0 in its
# place gives the cells added, removed and moved since
frozen_start = "signoff/eq_band_1.0_abstract.def"

[files]
synth = "build/eq_band/synth.v"
def = "build/eq_band/final.def"
gds = "build/eq_band/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_band.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_band.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eq_band.mbist.sdc"]

# The partition's port budgets are its own. Sample and LLR pins abut the
# top's ports and take the top's budgets; every other functional pin faces a
# spine register in the channel and gets half a period each way.
[[timing.port]]
name = ["smp_*"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["llr_*"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "cfg_*", "acq_*", "bist_en", "bist_valid", "bist_we", "bist_data", "bist_addr", "bist_clear", "scan_in"]
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["sts_*", "bist_fail", "scan_out"]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Since release 1.0 the partition changes under its released abstract, so
# the top's floorplan, grid and bump feed and the neighbours' pin orders stay.
[frozen]
start = "$frozen_start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 changes the carrier loop's logic under the abstract handed off with release 1.0"

# our own model writes words as given, and plants a fault on request
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[power]
# the span printed by each workload's run: replay in the virus, the
# throughput window in the sustained run
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# brings each SRAM from the 3.775 mW that sign-off's power report gives it
# (3.642 mW internal, 1.345 pJ on both clock edges at 1.35 GHz, 0.129 mW
# leakage and under 0.01 mW on its outputs) to the 4 mW estimate
macro_mw = { fakeram_256x64 = 0.225 }

# code that no input reaches
[[coverage.exclude]]
module = "eq_band_ctrl"
text = ["cost_sum <= cost_next[32] ? '1 : cost_next[31:0];"]
reason = "the cost restarts with every trial and sums one 17-bit term for each of at most 1,024 tokens of the last pass, so it stays under 2^27 and never reaches the 32-bit limit"

[[coverage.exclude]]
module = "eq_band_ctrl"
text = ["window_value <= window_next[32] ? '1 : window_next[31:0];", "window_sum <= window_next[32] ? '1 : window_next[31:0];"]
reason = "a window sums one 20-bit error power for each of 1,024 valid symbols and then starts again from zero, so it stays under 2^30 and never reaches the 32-bit limit"
