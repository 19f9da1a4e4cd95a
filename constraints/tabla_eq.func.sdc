set clk_period 740.7
create_clock -name clk -period $clk_period [get_ports clk]
set reg_clk_period 4000.0
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set tck_period 10000.0
create_clock -name tck -period $tck_period [get_ports tck]

# Function mode: no shift, and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set llr_load 5.0

source [file join [file dirname [info script]] tabla_eq.common.sdc]
