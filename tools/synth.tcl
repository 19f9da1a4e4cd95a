# arguments
set threads 1
set libraries {}
set parameters {}
set blackboxes {}
set files {}
for {set at 0} {$at < [llength $argv]} {incr at} {
    set word [lindex $argv $at]
    switch -- $word {
        -top { set top [lindex $argv [incr at]] }
        -sdc { set sdc [lindex $argv [incr at]] }
        -netlist { set netlist [lindex $argv [incr at]] }
        -reports { set reports [lindex $argv [incr at]] }
        -threads { set threads [lindex $argv [incr at]] }
        -lib { lappend libraries [lindex $argv [incr at]] }
        -parameter { lappend parameters [lindex $argv [incr at]] }
        -blackbox { lappend blackboxes [lindex $argv [incr at]] }
        default { lappend files $word }
    }
}
file mkdir $reports
set_thread_count $threads

# libraries
read_liberty $libraries
# The x1p and xp sizes are barred as in layout, against pin congestion.
# Scan flops are swapped in after placement, and DFFHQx4 and DFFLQx4 have no
# scan twin. RVT is read only for the ICG cell that the RTL instantiates;
# no clock gate is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}
unset_dont_use ICGx2_ASAP7_75t_R

# Keep every register of the RTL under its own name and polarity, so that
# sign-off's register-by-register check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_options [list -top $top]
foreach parameter $parameters { lappend rtl_options -parameter $parameter }
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options $files

# constraints
read_sdc -read_dir /opt/signoff $sdc

# synthesis
synthesize -stages $reports/stages

# reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 50 -format end > $reports/endpoints.txt
report_checks -path_count 10 > $reports/paths.txt
report_cell_usage > $reports/cell_usage.txt

# threshold flavours
set flavours [dict create L 0 SL 0 R 0 macro 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours macro
    }
}
set total 0
dict for {flavour count} $flavours { incr total $count }
set out [open $reports/flavours.txt w]
dict for {flavour count} $flavours {
    puts $out [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $out [format "%-6s %8d" total $total]
close $out

# outputs
write_netlist $netlist
write_reference -findings $reports/ref.found $reports/ref.v
