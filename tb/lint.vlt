`verilator_config
lint_off -rule DECLFILENAME -file "*asap7_icg.v"
lint_off -rule LATCH -file "*asap7_icg.v"
lint_off -rule UNUSEDPARAM -file "*eq_pkg.sv"
lint_off -rule WIDTHEXPAND -file "*fakeram_256x64.sv"
// the assertions' reset counters start from a known value before the first reset
lint_off -rule PROCASSINIT -file "rtl/*" -match "*'reset_cycles'*"
lint_off -rule PROCASSINIT -file "rtl/*" -match "*'reset_seen'*"
