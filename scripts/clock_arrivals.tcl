set platform $::env(PLATFORM_DIR)
set corner $::env(ARRIVAL_CORNER)
set label $::env(ARRIVAL_LABEL)
set list_file $::env(ARRIVAL_LIST)

# libraries
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# netlist and parasitics
# The top is read flat, each band from the partition's netlist and
# parasitics, as for the clock report.
read_verilog $::env(ARRIVAL_BLOCK_NETLIST)
read_verilog $::env(ARRIVAL_TOP_NETLIST)
link_design tabla_eq
read_spef $::env(ARRIVAL_TOP_SPEF)
set bands [lmap band [get_cells -filter "ref_name == eq_band" *] { get_full_name $band }]
if {![llength $bands]} {
  puts "clock arrivals: no copy of eq_band in tabla_eq"
  exit 1
}
foreach band $bands {
  read_spef -path $band $::env(ARRIVAL_BLOCK_SPEF)
}

# constraints
set ::clock_tree_built 1
read_sdc constraints/tabla_eq.func.sdc
set_propagated_clock [all_clocks]

# Derates are taken off, so the lists hold delays alone. The early and late
# figures still differ by a few percent, and both are compared.
unset_timing_derate

# arrivals
# A register on the falling edge shows the clock's rising edge as a fall at
# its pin; the first transition with figures is listed.
set arrivals {}
set unread {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set pattern [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
      lappend unread $name
      continue
    }
    if {[string is double -strict $rise_early]} {
      lappend arrivals [list $name $clock r $rise_early $rise_late]
    } elseif {[string is double -strict $fall_early]} {
      lappend arrivals [list $name $clock f $fall_early $fall_late]
    } else {
      lappend unread $name
    }
  }
}

set list [open $list_file w]
puts $list "# $label at $corner, $::env(ARRIVAL_TOP_NETLIST) with $::env(ARRIVAL_TOP_SPEF):"
puts $list "# the clock's rising edge at each register's clock pin (ps)"
puts $list "# pin clock transition early late"
foreach arrival [lsort -index 0 $arrivals] {
  puts $list [format "%s %s %s %.3f %.3f" {*}$arrival]
}
if {[llength $unread]} {
  puts $list "# [llength $unread] clock pins without an arrival, first [lindex $unread 0]"
}
set failed [expr {[llength $unread] > 0 || [llength $arrivals] == 0}]
puts $list "# clock arrivals $label $corner: [expr {$failed ? {FAIL} : {done}}], [llength $arrivals] registers"
close $list
exit $failed
