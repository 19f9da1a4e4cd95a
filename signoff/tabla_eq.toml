include = "signoff/tabla_eq.limits.toml"
design = "designs/tabla_eq.json"

[files]
synth = "build/tabla_eq/synth.v"
def = "build/tabla_eq/final.def"
gds = "build/tabla_eq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tabla_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tabla_eq.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tabla_eq.mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "eq_band"
lef = "build/eq_band/views/eq_band.lef"
gds = "build/eq_band/final.gds"
lib = { slow = "build/eq_band/views/eq_band_SS.lib", fast = "build/eq_band/views/eq_band_FF.lib", typical = "build/eq_band/views/eq_band_TT.lib" }

# TAP pins, half a tck period in and a quarter out, since tdo leaves on the
# falling edge
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# In shift the functional ports keep their budgets, at the shift clock.
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# register port request and write data, held stable while the request level crosses
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n", "trst_n"]
reason = "asynchronous resets from outside pins, released through synchronizers"

[power]
# the span printed by each workload's run: replay in the virus, the
# throughput window in the sustained run
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw = { fakeram_256x64 = 0.24 }
