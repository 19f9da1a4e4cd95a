set period 740.7
create_clock -name clk -period $period [get_ports clk]

# Function mode: no shift, and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] eq_band.common.sdc]
