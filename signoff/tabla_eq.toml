include = ["signoff/tabla_eq.limits.toml", "signoff/tabla_eq.bumps.toml"]
design = "designs/tabla_eq.json"

[vars]
# the partition's run whose power each copy counts with; make signoff
# points it at the partition's sustained run for the sustained workload
band_report = "build/signoff/eq_band/report.json"
# the top's abstract at release 1.1; make since-1.1 puts 1.1's routed top in
# its place for the cells added, removed, resized and moved since
frozen_start = "signoff/tabla_eq_1.1_abstract.def"

[files]
synth = "build/tabla_eq/synth.v"
def = "build/tabla_eq/final.def"
gds = "build/tabla_eq/final.gds"

# Since release 1.1 the top changes only under its released abstract, so the
# chip's floorplan and the neighbours' pin orders stay.
[frozen]
start = "$frozen_start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 adds spare cells under the abstract handed off with release 1.1"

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
report = "$band_report"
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

# scan pins, 15% of their own clock's period each way
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 15]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 15]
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

# pin orders kept for the neighbours
[[rebuilt]]
committed = "doc/pins/pins_*.csv"
built = "build/handoff/pins_*.csv"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_band*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; the chains drive the bands' scan inputs, which the RTL ties low and each band ignores while scan_en is low, as its own equivalence shows"

# lockup latches between the chains of neighbouring bands and on the way back
[[allow]]
what = "latch"
names = ["scan_chain*_lockup_*"]
reason = "scan lockup latches at each band boundary, transparent while the clock is low"

# reset synchronizers of the core and the register port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.rst_out_n", "u_core_reset_sync.stage1"]
reason = "the core reset pin asserts at once and releases through two clk stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset_sync.rst_out_n", "u_port_reset_sync.stage1"]
reason = "the register port's reset pin asserts at once and releases through two reg_clk stages"

# IEEE 1149.1 resets the TAP from TRST alone, with TCK stopped if need be;
# TRST is released with TCK stopped or TMS high, so no TAP register changes
# on the release
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_req", "u_tap.dr_shift", "u_tap.ir", "u_tap.ir_shift", "u_tap.state", "u_tap.tdo"]
reason = "asynchronous TAP reset as IEEE 1149.1 requires; released only while the TAP is idle"

# handshake levels between clk, reg_clk and tck, each through two stages
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.tap_ack", "u_bridge.core_ack", "u_bridge.core_busy", "u_reg_port.port_req", "u_tap.bist_req"]
reason = "four-phase request and acknowledge levels; an acknowledge that the core has raised stays up through a core reset until its request falls"

# BIST status into tck, one synchronizer a bit
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.busy", "u_bist.done", "u_bist.fail"]
reason = "busy changes alone and two or more clk cycles away from any change of done or fail, which change only while busy is high, so a capture reads a status that the controller had or busy high; assertions in eq_bist check the order"

# access fields, held stable from before the request level rises until its
# acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_wdata", "u_reg_port.port_we", "u_reg_port.port_addr"]
to = ["u_bridge.write_data", "u_bridge.access_we", "u_bridge.access_addr"]
reason = "loaded one reg_clk cycle before the request rises and held until the acknowledge; taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "loaded the cycle before the core raises its acknowledge and held, through a core reset too, until the core decodes its next access, which it does only after the request has fallen or, for an access it had not acknowledged, after the reset's drain; taken when the synchronized acknowledge rises"

[power]
# the span printed by each workload's run: replay in the virus, the
# throughput window in the sustained run
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# each eq_band counts with its own run's power, its SRAMs included

# code that no input reaches
[[coverage.exclude]]
module = "eq_band_ctrl"
text = ["cost_sum <= cost_next[32] ? '1 : cost_next[31:0];"]
reason = "the cost restarts with every trial and sums one 17-bit term for each of at most 1,024 tokens of the last pass, so it stays under 2^27 and never reaches the 32-bit limit"

[[coverage.exclude]]
module = "eq_band_ctrl"
text = ["window_value <= window_next[32] ? '1 : window_next[31:0];", "window_sum <= window_next[32] ? '1 : window_next[31:0];"]
reason = "a window sums one 20-bit error power for each of 1,024 valid symbols and then starts again from zero, so it stays under 2^30 and never reaches the 32-bit limit"

[[coverage.exclude]]
module = "eq_reg_bridge"
text = ["if (spine_grant) begin"]
reason = "the arbiter grants the bridge in every cycle that the bridge is valid, and the bridge is valid throughout SEND, so SEND never waits for its grant"
