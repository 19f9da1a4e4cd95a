set platform $::env(PLATFORM_DIR)
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set macro_cells {fakeram_*}

# libraries
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# netlist and parasitics
# The top is read flat, each band from the partition's routed netlist and
# parasitics, so that the bands' own registers count at the top.
read_verilog $::env(CLOCK_BLOCK_NETLIST)
set bands {}
if {$level eq "eq_band"} {
  link_design eq_band
} else {
  read_verilog $::env(CLOCK_TOP_NETLIST)
  link_design $level
  read_spef $::env(CLOCK_TOP_SPEF)
  set bands [lsort [lmap band [get_cells -filter "ref_name == eq_band" *] { get_full_name $band }]]
  if {![llength $bands]} {
    puts "clock report: no copy of eq_band in $level"
    exit 1
  }
}
if {[llength $bands]} {
  foreach band $bands {
    read_spef -path $band $::env(CLOCK_BLOCK_SPEF)
  }
} else {
  read_spef $::env(CLOCK_BLOCK_SPEF)
}

# constraints
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set report [open $report_file w]
puts $report "$level at $corner: clock skew with the SDC's derates, uncertainty and CRPR"
close $report
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file

# Insertion delay is taken without the on-chip variation derates, so that a
# register's early and late arrivals are one figure.
unset_timing_derate

# insertion delay
set report [open $report_file a]
set failed 0
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set head "($clock ^) r "
  set groups [dict create all {}]
  set unread {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match $macro_cells [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      lappend unread $name
      continue
    }
    set group top
    foreach band $bands {
      if {[string match $band/* $name]} {
        set group $band
      }
    }
    dict lappend groups all [list $early $name]
    if {[llength $bands]} {
      dict lappend groups $group [list $early $name]
    }
  }
  if {![llength [dict get $groups all]]} {
    puts $report "\n$clock: no register takes its rising edge"
    continue
  }
  puts $report "\n$clock at $corner, insertion delay at the registers' clock pins, rising edge (ps)"
  puts $report [format "%-10s %9s %8s %8s %8s %8s" group registers min mean max skew]
  dict for {group arrivals} $groups {
    set sorted [lsort -real -index 0 $arrivals]
    set times [lmap arrival $sorted { lindex $arrival 0 }]
    set min [lindex $times 0]
    set max [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] $min $mean $max [expr {$max - $min}]]
    if {$group eq "all"} {
      set earliest [lindex $sorted 0]
      set latest [lindex $sorted end]
    }
  }
  puts $report [format "earliest %8.1f  %s" {*}$earliest]
  puts $report [format "latest   %8.1f  %s" {*}$latest]
  if {[llength $unread]} {
    puts $report "[llength $unread] clock pins without an arrival, first [lindex $unread 0]"
    set failed 1
  }
}

# macros
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match $macro_cells [get_property [get_cells -of_objects $pin] ref_name]]} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):} $text -> clock early]} {
      dict lappend macros $clock $early
    }
  }
}
if {[info exists macros]} {
  dict for {clock times} $macros {
    set times [lsort -real $times]
    puts $report [format "%s at %s, SRAM clock pins: %d, insertion %.1f to %.1f ps" $clock $corner \
      [llength $times] [lindex $times 0] [lindex $times end]]
  }
}
puts $report "\nclock report $level $corner: [expr {$failed ? {FAIL} : {done}}]"
close $report
exit $failed
