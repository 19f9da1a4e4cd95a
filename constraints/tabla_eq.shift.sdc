set clk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
set reg_clk_period 10000.0
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set tck_period 10000.0
create_clock -name tck -period $tck_period [get_ports tck]

# Shift mode: scan enable high, and test mode holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The limits give the LLR pins their 5 fF in function modes only
set llr_load 10.0

source [file join [file dirname [info script]] tabla_eq.common.sdc]
