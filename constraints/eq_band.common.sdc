# clk
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {llr_data llr_valid}]
set_load 10 [get_ports {sts_valid sts_kind sts_data bist_fail scan_out}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The partition's budgets are not locked. The sample and LLR pins abut the
# top's ports, so they take the top's budgets. Every other pin faces a spine
# register in the top's channel and gets half a period each way.
set samples [get_ports {smp_data smp_valid}]
set_input_delay {*}$outside -min 0 $samples
set_input_delay {*}$outside -max 300 $samples

set llrs [get_ports {llr_data llr_valid}]
set_output_delay {*}$outside -min 0 $llrs
set_output_delay {*}$outside -max 330 $llrs

set spine [expr {$period / 2}]
set spine_in [get_ports {rst_n cfg_* acq_* bist_en bist_valid bist_we bist_data bist_addr bist_clear scan_in}]
set_input_delay {*}$outside -min 0 $spine_in
set_input_delay {*}$outside -max $spine $spine_in

set spine_out [get_ports {sts_* bist_fail scan_out}]
set_output_delay {*}$outside -min 0 $spine_out
set_output_delay {*}$outside -max $spine $spine_out
