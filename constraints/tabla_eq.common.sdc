# clocks
set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk tck}]

# on-chip variation; the SRAMs lie inside the bands, whose timing views carry
# their 10% derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load $llr_load [get_ports {llr_b*}]
set_load 10 [get_ports {reg_ack reg_rdata tdo scan_out}]

source /opt/signoff/sdc.tcl

# clk: samples from the front end, LLRs to the FEC decoder
set core [at_mean_arrival clk]
set samples [get_ports {smp_b*}]
set_input_delay {*}$core -min 0 $samples
set_input_delay {*}$core -max 300 $samples

set llrs [get_ports {llr_b*}]
set_output_delay {*}$core -min 0 $llrs
set_output_delay {*}$core -max 330 $llrs

# reg_clk: register port
set register [at_mean_arrival reg_clk]
set requests [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$register -min 0 $requests
set_input_delay {*}$register -max 2000 $requests

set replies [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register -min 0 $replies
set_output_delay {*}$register -max 2000 $replies

# tck: the tester drives tms and tdi on the falling edge and samples tdo on
# the rising one, which leaves tdo half a period after its falling-edge launch
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_input_delay {*}$tap -max [expr {$tck_period / 2}] [get_ports {tms tdi}]
set_output_delay {*}$tap -min 0 [get_ports tdo]
set_output_delay {*}$tap -max [expr {$tck_period / 4}] [get_ports tdo]

# Scan chains 0 to 7 run on clk and chain 8 on reg_clk. Their ends return
# along the whole channel, so the pins keep 15% of the period each way.
set chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 $chains_in
set_input_delay {*}$core -max [expr {0.15 * $clk_period}] $chains_in
set chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 $chains_out
set_output_delay {*}$core -max [expr {0.15 * $clk_period}] $chains_out
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}$register -max [expr {0.15 * $reg_clk_period}] [get_ports {scan_in[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]
set_output_delay {*}$register -max [expr {0.15 * $reg_clk_period}] [get_ports {scan_out[8]}]

# Resets assert asynchronously: rst_n and reg_rst_n through their
# synchronizers' reset pins, trst_n on every TAP register. Each is bounded
# to reach them within a period of its clock; trst_n within half a period,
# as the TAP's tdo register takes the falling edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency [expr {$tck_period / 2}] -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# clk and reg_clk are asynchronous. The register bridge crosses with request
# and acknowledge levels through two-stage synchronizers, and the access and
# the read data stay held while a level is up. Each crossing is bounded to
# one core period, so the held data lands before the level is seen.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# clk and tck are asynchronous. The TAP's BIST request and the core's
# acknowledge are levels through two-stage synchronizers, and so are the
# BIST status bits, which change a few times a run. Bounded as above.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
