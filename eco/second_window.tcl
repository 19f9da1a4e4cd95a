# Second-window unlock in metal: the lock unit's new register and its gates
# are built from the west block's spare groups on the routed top, and each
# new register joins a scan chain next to two registers on its own clock leaf.

set out $::env(ECO_OUT)
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bands 6
set west_units {lock sequencer bist tap reg_port}
set reach_um 35.0

proc fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  return $iterm
}

proc net_of {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]}]
}

proc buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Every changed connection is logged. A net of the base keeps its wiring:
# the router adds a branch to each pin that it gains, and the via onto each
# pin that it loses is cut, so that its other masks stay as they are.
set created [dict create]
set gained [dict create]
set lost [dict create]
set changes {}

proc pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# Spare gates are dont_touch, so that repair leaves them; they keep it.
proc connect {inst pin net} {
  set iterm [pin_of $inst $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch false
  set old [$iterm getNet]
  set pin_name "[$inst getName] $pin"
  if {$old ne "NULL"} {
    if {![dict exists $::created [$old getName]]} {
      dict lappend ::lost [$old getName] [list $pin_name [pin_boxes $iterm]]
    }
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch false
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  if {![dict exists $::created [$net getName]]} {
    dict lappend ::gained [$net getName] $pin_name
  }
  lappend ::changes [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { fail "net $name exists" }
  dict set ::created $name 1
  return [odb::dbNet_create $::block $name]
}

# sum_above and every buffered copy of it
set above_register [inst_of {u_lock.sum_above$_DFF_P_}]
set above_nets [list [net_of $above_register QN]]
for {set i 0} {$i < [llength $above_nets]} {incr i} {
  foreach iterm [[lindex $above_nets $i] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [buffer $load]} {
      lappend above_nets [net_of $load Y]
    }
  }
}
set above_net [lindex $above_nets end]
puts "sum_above (inverted) reaches the unlock terms on [$above_net getName]"

set reset_n_net [net_of [inst_of {u_drain.drained_rst_n$_DFFE_PP_}] QN]

# the unlock term's input of each band: the pin of locked[b]'s next-state
# cone that sum_above reaches
proc above_pin {band} {
  set register [inst_of "u_lock.locked\[$band\]\$_DFF_P_"]
  set found {}
  set seen [dict create]
  set queue [list [net_of $register D]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      if {[sequential $driver]} { continue }
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
        if {[lsearch -exact $::above_nets [$input getNet]] >= 0} {
          lappend found $input
        } else {
          lappend queue [$input getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} { fail "band $band: [llength $found] sum_above inputs in the cone of locked\[$band\]" }
  return [lindex $found 0]
}

# band sources
for {set band 0} {$band < $bands} {incr band} {
  set locked [inst_of "u_lock.locked\[$band\]\$_DFF_P_"]
  set running [inst_of "u_sequencer.running\[$band\]\$_DFF_P_"]
  set queued [inst_of "u_sequencer.queued\[$band\]\$_DFF_P_"]
  set gate [inst_of "u_lock.g_mse\[$band\].u_mse_gate.u_icg"]
  set pin [above_pin $band]
  dict set source $band locked_n [net_of $locked QN]
  dict set source $band running_n [net_of $running QN]
  dict set source $band queued_n [net_of $queued QN]
  dict set source $band window [net_of $gate ENA]
  dict set source $band above_pin $pin
  set points [list [center $locked] [center $running] [center $queued] [center $gate] [center [$pin getInst]]]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  dict set source $band center [list $x $y]
}

# the west block's spare groups
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z_]+)_([0-9]+)_flop0$} [$inst getName] -> unit index] && [lsearch -exact $west_units $unit] >= 0} {
    lappend groups "spare_${unit}_$index"
  }
}
set groups [lsort $groups]
if {[llength $groups] < $bands} { fail "[llength $groups] spare groups in the west block for $bands bands" }
foreach group $groups {
  set x 0.0
  set y 0.0
  set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "${group}_*"]
  foreach name $cells {
    set point [center [inst_of $name]]
    set x [expr {$x + [lindex $point 0] / [llength $cells]}]
    set y [expr {$y + [lindex $point 1] / [llength $cells]}]
  }
  dict set group_center $group [list $x $y]
}

# one group a band, the assignment with the least total distance
proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set best {}
set best_total 1e9
foreach order [permutations [lrange $groups 0 end]] {
  set total 0.0
  for {set band 0} {$band < $bands} {incr band} {
    set total [expr {$total + [distance [dict get $source $band center] [dict get $group_center [lindex $order $band]]]}]
  }
  if {$total < $best_total - 1e-9} {
    set best_total $total
    set best [lrange $order 0 [expr {$bands - 1}]]
  }
}

# the two shared gates go to the two used groups nearest sum_above
set by_distance [lsort -real -index 1 [lmap group $best {
  list $group [distance [center $above_register] [dict get $group_center $group]]
}]]
lassign [lindex $by_distance 0] shared shared_distance
lassign [lindex $by_distance 1] shared_inverter inverter_distance

# shared: reset and sum_above together, and sum_above itself. A NOR with
# both inputs on one net inverts; a tie-high would be a cell with no
# connection in the base, which sign-off counts as added.
set reset_above [new_net eco_lock_reset_above]
set above [new_net eco_lock_above]
connect [inst_of ${shared}_nor1] A $reset_n_net
connect [inst_of ${shared}_nor1] B $above_net
connect [inst_of ${shared}_nor1] Y $reset_above
connect [inst_of ${shared_inverter}_nor1] A $above_net
connect [inst_of ${shared_inverter}_nor1] B $above_net
connect [inst_of ${shared_inverter}_nor1] Y $above
set used [list [list ${shared}_nor1 "" "reset and sum_above (NOR of their inverses)"] \
  [list ${shared_inverter}_nor1 "" "sum_above (NOR of its inverse with itself)"]]

# per band: over[b] and the unlock term's gate
for {set band 0} {$band < $bands} {incr band} {
  set group [lindex $best $band]
  set flop [inst_of ${group}_flop0]
  set over_n [new_net eco_lock_over_n_$band]
  set over [new_net eco_lock_over_$band]
  set over_next [new_net eco_lock_over_next_$band]
  set window_n [new_net eco_lock_window_n_$band]
  set acquiring [new_net eco_lock_acquiring_$band]
  set ready [new_net eco_lock_ready_$band]
  set first_n [new_net eco_lock_first_n_$band]
  set above_n [new_net eco_lock_above_n_$band]
  set window [dict get $source $band window]

  # acquiring and locked
  connect [inst_of ${group}_nand0] A [dict get $source $band running_n]
  connect [inst_of ${group}_nand0] B [dict get $source $band queued_n]
  connect [inst_of ${group}_nand0] Y $acquiring
  connect [inst_of ${group}_nor0] A $acquiring
  connect [inst_of ${group}_nor0] B [dict get $source $band locked_n]
  connect [inst_of ${group}_nor0] Y $ready
  connect [inst_of ${group}_nand1] A $reset_above
  connect [inst_of ${group}_nand1] B $ready
  connect [inst_of ${group}_nand1] Y $first_n

  # load on a live window, hold otherwise; the gate's enable carries reset
  connect [inst_of ${group}_inv0] A $window
  connect [inst_of ${group}_inv0] Y $window_n
  connect [inst_of ${group}_oai0] A1 $window_n
  connect [inst_of ${group}_oai0] A2 $first_n
  connect [inst_of ${group}_oai0] B1 $window
  connect [inst_of ${group}_oai0] B2 $over_n
  connect [inst_of ${group}_oai0] Y $over_next
  connect $flop D $over_next
  connect $flop QN $over_n
  connect [inst_of ${group}_inv1] A $over_n
  connect [inst_of ${group}_inv1] Y $over

  # the unlock term sees sum_above only with over set
  connect [inst_of ${group}_aoi0] A1 $above
  connect [inst_of ${group}_aoi0] A2 $over
  connect [inst_of ${group}_aoi0] Y $above_n
  set pin [dict get $source $band above_pin]
  connect [$pin getInst] [[$pin getMTerm] getName] $above_n

  lappend used [list ${group}_flop0 "u_lock.over\[$band\]" "last live window of band $band over the threshold while locked"] \
    [list ${group}_nand0 "" "acquiring\[$band\] (NAND of running and queued inverted)"] \
    [list ${group}_nor0 "" "not acquiring and locked\[$band\]"] \
    [list ${group}_nand1 "" "window_over\[$band\] inverted, before the live-window select"] \
    [list ${group}_inv0 "" "live window of band $band inverted"] \
    [list ${group}_oai0 "" "over\[$band\] next state: load on a live window, else hold"] \
    [list ${group}_inv1 "" "over\[$band\]"] \
    [list ${group}_aoi0 "" "sum_above and over\[$band\], inverted, into the unlock term (B pins low)"]
  dict set band_flop $band $flop
  puts [format "band %d: %s, %.1f um from the band's sources" $band $group \
    [distance [dict get $source $band center] [dict get $group_center $group]]]
}
puts [format "shared gates: %s, %.1f um from sum_above, and %s, %.1f um" $shared $shared_distance \
  $shared_inverter $inverter_distance]

# Scan: each new register goes into the link between two registers on its
# own clock leaf, so that shift-mode hold at FF is the same as on the
# chain's other links. Like every scan flop here it inverts, so the chain
# gains one flop and its inversion count stays the flop count.
proc scan_source {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![buffer $driver]} { return $driver }
    set net [net_of $driver A]
  }
}

proc chain_of {inst} {
  set hops 0
  while {$hops < 100000} {
    incr hops
    set pin [expr {[regexp {^DLL} [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set net [net_of $inst $pin]
    set next {}
    while {$next eq ""} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} { return $index }
      }
      set buffered {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {[$load isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $name -> index]} { return $index }
        if {$name eq "SI" || ([regexp {^DLL} [[$load getMaster] getName]] && $name eq "D")} { set next $load }
        if {[buffer $load]} { set buffered [net_of $load Y] }
      }
      if {$next eq ""} {
        if {$buffered eq ""} { fail "the scan path from [$inst getName] ends" }
        set net $buffered
      }
    }
    set inst $next
  }
  fail "the scan path from [$inst getName] does not end"
}

set stitched {}
dict for {band flop} $band_flop {
  set leaf [net_of $flop CLK]
  set best_link {}
  set best_length 1e9
  foreach iterm [$leaf getITerms] {
    set after [$iterm getInst]
    if {[$after isBlock] || [string match spare_* [$after getName]] || [$after findITerm SI] eq "NULL"} { continue }
    set link [net_of $after SI]
    set before [scan_source $link]
    if {$before eq "" || [$before findITerm CLK] eq "NULL" || [[$before findITerm CLK] getNet] ne $leaf} { continue }
    set length [expr {[distance [center $before] [center $flop]] + [distance [center $flop] [center $after]]}]
    if {$length < $best_length} {
      set best_length $length
      set best_link [list $before $after $link]
    }
  }
  if {$best_link eq ""} { fail "band $band: no scan link on [$leaf getName] for [$flop getName]" }
  lassign $best_link before after link
  set chain [chain_of $after]
  connect $flop SE [net_of $after SE]
  connect $flop SI $link
  connect $after SI [net_of $flop QN]
  lappend stitched [list $chain [$flop getName] [$before getName] [$after getName] [$leaf getName] $best_length]
  puts [format "scan: %s into chain %d between %s and %s on %s (%.1f um)" [$flop getName] $chain \
    [$before getName] [$after getName] [$leaf getName] $best_length]
}

# the chain description with the new flops
set report [open $::env(ECO_CHAINS) r]
set lines [split [string trimright [read $report] "\n"] "\n"]
close $report
set chains [open $out/scan_chains.rpt w]
foreach line $lines {
  if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+) own ([0-9]+) (.*)$} $line -> index clock length own rest]} {
    set added [llength [lsearch -all -index 0 $stitched $index]]
    set line "chain $index clock $clock length [expr {$length + $added}] own [expr {$own + $added}] $rest"
  }
  puts $chains $line
}
puts $chains "# spare flops stitched in by the second-window ECO (each inverts, as every scan flop)"
foreach entry [lsort -index 0 -integer $stitched] {
  lassign $entry chain flop before after leaf
  puts $chains "spare chain $chain $flop after $before before $after"
}
close $chains

# What the router does: it routes the new nets, and each net of the base
# keeps its wiring, less the vias onto the pins that it lost and what led
# only there, and gains a branch to each new pin.
set request [open $out/route_request.txt w]
foreach name [lsort [dict keys $created]] {
  puts $request "new $name"
}
foreach name [lsort [dict keys $gained]] {
  foreach pin [dict get $gained $name] {
    puts $request "gain $name $pin"
  }
}
foreach name [lsort [dict keys $lost]] {
  foreach entry [dict get $lost $name] {
    lassign $entry pin boxes
    foreach box $boxes {
      puts $request "lose $name $pin $box"
    }
  }
}
foreach name [lsort -unique [concat [dict keys $created] [dict keys $gained] [dict keys $lost]]] {
  foreach iterm [[$block findNet $name] getITerms] {
    foreach box [pin_boxes $iterm] {
      puts $request "pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $box"
    }
  }
  if {[llength [[$block findNet $name] getBTerms]] > 0} {
    fail "changed net $name reaches a port"
  }
}
close $request

set list [open $out/changed_nets.txt w]
puts $list [join [lsort -unique [concat [dict keys $created] [dict keys $gained] [dict keys $lost]]] "\n"]
close $list

set log [open $out/connections.txt w]
foreach change $changes {
  puts $log [join $change "  "]
}
close $log

set spares [open $out/spare_use.csv w]
puts $spares "instance,register,function,scan"
foreach entry $used {
  lassign $entry name register function
  set scan ""
  set link [lsearch -inline -index 1 $stitched $name]
  if {$link ne ""} {
    set scan "chain [lindex $link 0] between [lindex $link 2] and [lindex $link 3]"
  }
  puts $spares "$name,$register,\"$function\",\"$scan\""
}
close $spares

write_db $out/connected.odb
write_def $out/connected.def
puts "ECO connected: [llength $changes] pin changes, [dict size $created] new nets, [dict size $gained] base nets gain pins, [dict size $lost] lose pins"
