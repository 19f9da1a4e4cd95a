set period 10000.0
create_clock -name clk -period $period [get_ports clk]

# Shift mode: scan enable high, and test mode holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] eq_band.common.sdc]
