# The ECO's nets routed in a scratch session from the DEF, with every other
# wire held. New nets and base nets wired in the fix's metals are routed
# whole; a base net that reaches higher gets a branch from one of its pins.

source flow/settings_tabla_eq.tcl
set_thread_count $::env(THREADS)
set out $::env(ECO_OUT)
foreach lef [split $::env(LEFS)] {
  read_lef $lef
}

# A session opened from the database crashed in this step, so the design
# comes in from the DEF.
read_def $out/cut.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

set whole [dict create]
set branch [dict create]
set request [open $out/route_request.txt r]
while {[gets $request line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    new - reroute { dict set whole [lindex $words 1] 1 }
    gain { dict lappend branch [lindex $words 1] [lrange $words 2 3] }
  }
}
close $request
foreach name [split [string trim [exec cat $out/whole.txt]] "\n"] {
  if {$name ne ""} {
    dict set whole $name 1
    dict unset branch $name
  }
}

set layers {}
foreach layer [$tech getLayers] {
  dict set layers [$layer getId] $layer
}

# Special wiring carries no non-default rule, so the router would keep
# only the default spacing from a clock wire. An obstruction around each
# such shape, grown by the difference, keeps the rule's spacing.
set rule_obstructions 0
proc keep_rule_spacing {rule layer x1 y1 x2 y2} {
  if {[$layer getRoutingLevel] == 0} {
    return
  }
  set margin [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
  if {$margin > 0} {
    odb::dbObstruction_create $::block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    incr ::rule_obstructions
  }
}

# The path iterator leaves out the router's patches (RECT in the DEF), so
# these are read from the wire's opcodes. A patch always follows a path's
# first point.
proc hold_patches {wire swire} {
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    set ops [lmap offset {3 2 1} {expr {[$wire getOpcode [expr {$index - $offset}]] & 31}}]
    if {$ops ne {0 4 5}} {
      error "patch of [[$wire getNet] getName] does not follow a path's first point"
    }
    set layer [dict get $::layers [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
    odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
  }
}

# A net's wire, shape by shape, as special wiring of the same net, which
# the router reads as fixed. A gap (layer and box) can be left out.
proc hold_wire {net {gap {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net FIXED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set rule [$path cget -rule]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
        if {$rule ne "NULL"} {
          foreach box [$via getBoxes] {
            keep_rule_spacing $rule [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
          }
        }
      } else {
        set box [$shape getBox]
        set layer [$shape getTechLayer]
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {[llength $gap] == 5 && [$layer getName] eq [lindex $gap 0]} {
          set pieces [outside [lindex $pieces 0] [lrange $gap 1 4]]
        }
        foreach piece $pieces {
          odb::dbSBox_create $swire $layer {*}$piece NONE
        }
        if {$rule ne "NULL"} {
          keep_rule_spacing $rule $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  hold_patches $wire $swire
  odb::dbWire_destroy $wire
}

# the parts of a wire's box on either side of a gap across it
proc outside {box gap} {
  lassign $box x1 y1 x2 y2
  lassign $gap g1 h1 g2 h2
  if {$g2 <= $x1 || $g1 >= $x2 || $h2 <= $y1 || $h1 >= $y2} {
    return [list $box]
  }
  set pieces {}
  if {$x2 - $x1 >= $y2 - $y1} {
    if {$g1 > $x1} { lappend pieces [list $x1 $y1 $g1 $y2] }
    if {$g2 < $x2} { lappend pieces [list $g2 $y1 $x2 $y2] }
  } else {
    if {$h1 > $y1} { lappend pieces [list $x1 $y1 $x2 $h1] }
    if {$h2 < $y2} { lappend pieces [list $x1 $h2 $x2 $y2] }
  }
  return $pieces
}

# held nets
# The router rips up and reroutes any regular net near its work, clock
# trunks included, whatever their wire type, so every net outside the ECO
# becomes special here.
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $whole $name] || [dict exists $branch $name]} {
    continue
  }
  hold_wire $net
  $net setSpecial
  incr held
}

# Branches: the base net is held like the rest, and a net of this session
# joins its new pins to a pin placed on its wire, on M2 or M3 nearest to
# them. The wire is held with a gap there, so that the two meet only in the
# splice.
proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc anchor_on {net x y} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set best {}
  set nearest 1e18

  # the net's own vias, which the pin keeps clear of
  set via_points {}
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} { lappend via_points [$shape getViaXY] }
    }
  }

  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} { continue }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3}} { continue }
      set box [$shape getBox]
      set horizontal [expr {[$box dx] >= [$box dy]}]
      set length [expr {$horizontal ? [$box dx] : [$box dy]}]
      set width [expr {$horizontal ? [$box dy] : [$box dx]}]
      # room for the pin and its spacing inside the wire
      set margin [expr {4 * $width}]
      if {$length < 2 * $margin + 2 * $width} { continue }
      if {$horizontal} {
        set px [expr {max([$box xMin] + $margin, min([$box xMax] - $margin, round($x)))}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {max([$box yMin] + $margin, min([$box yMax] - $margin, round($y)))}]
      }
      # a point near one of the net's vias or the new pins' cells counts
      # as farther off
      set d [expr {abs($px - $x) + abs($py - $y)}]
      foreach cell $::new_cells {
        lassign $cell c1 d1 c2 d2
        if {$px > $c1 - $::micron && $px < $c2 + $::micron && $py > $d1 - $::micron && $py < $d2 + $::micron} {
          set d [expr {$d + 1000000}]
          break
        }
      }
      foreach point $via_points {
        if {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py) < 6 * $width} {
          set d [expr {$d + 1000000}]
          break
        }
      }
      if {$d < $nearest} {
        set nearest $d
        set half [expr {$width / 2}]
        set gap [expr {$half + 2 * $width}]
        if {$horizontal} {
          set pin [list [expr {$px - $half}] [$box yMin] [expr {$px + $half}] [$box yMax]]
          set hole [list [expr {$px - $gap}] [$box yMin] [expr {$px + $gap}] [$box yMax]]
        } else {
          set pin [list [$box xMin] [expr {$py - $half}] [$box xMax] [expr {$py + $half}]]
          set hole [list [$box xMin] [expr {$py - $gap}] [$box xMax] [expr {$py + $gap}]]
        }
        set best [list $layer $pin $hole [expr {fmod($d, 1000000.0)}]]
      }
    }
  }
  return $best
}

set anchors {}
set anchor_boxes [dict create]
dict for {name pins} $branch {
  set net [$block findNet $name]
  set new_pins {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    lappend new_pins [[$block findInst $inst_name] findITerm $pin_name]
  }
  set x 0.0
  set y 0.0
  foreach iterm $new_pins {
    lassign [center $iterm] px py
    set x [expr {$x + $px / [llength $new_pins]}]
    set y [expr {$y + $py / [llength $new_pins]}]
  }
  set ::new_cells [lmap iterm $new_pins {
    set box [[$iterm getInst] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set anchor [anchor_on $net $x $y]
  if {$anchor eq ""} {
    error "branch net $name has no straight M2 or M3 wire to start from"
  }
  lassign $anchor layer pin hole distance
  hold_wire $net [concat $layer $hole]
  $net setSpecial
  incr held
  set branch_net [odb::dbNet_create $block eco_branch_$name]
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $branch_net
  }
  set bterm [odb::dbBTerm_create $branch_net eco_branch_pin_$name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$pin
  $bpin setPlacementStatus FIRM
  dict set whole eco_branch_$name 1
  dict set anchor_boxes eco_branch_$name $pin
  lappend anchors [format "%s from %s at %.3f %.3f, %.1f um from its new pins" $name $layer \
    [expr {[lindex $pin 0] / double($micron)}] [expr {[lindex $pin 1] / double($micron)}] [expr {$distance / $micron}]]
}
puts "held nets: $held, obstructions for spacing rules: $rule_obstructions"
puts "nets routed: [dict size $whole], of them branches: [dict size $branch]"
puts [join $anchors "\n"]

# route, in the fix's metals only
set_routing_layers -signal $::env(ECO_LAYERS) -clock $clock_layers
set_global_routing_layer_adjustment $::env(ECO_LAYERS) $global_route_adjustment
global_route -verbose
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/route_drc.rpt -verbose 1

# The closing count also takes in held wires against the obstructions
# above, which only this session has, and a branch against the gap in its
# own net's wire, which closes in the splice. A marker at a branch's start
# is left to the check of the spliced DEF, where the branch meets its wire;
# any other marker on a routed net counts.
set markers 0
set report [open $out/route_drc.rpt]
foreach entry [lrange [split [string map [list "violation type:" \x01] [read $report]] \x01] 1 end] {
  set nets [lmap {source name} [regexp -all -inline {net:(\S+)} $entry] {set name}]
  set mine [lmap name $nets {expr {[dict exists $whole $name] ? $name : [continue]}}]
  if {![llength $mine]} { continue }
  set hosts [lmap name $mine {expr {[string match eco_branch_* $name] ? [string range $name 11 end] : [continue]}}]
  set others [lmap name $nets {expr {$name in $mine || $name in $hosts ? [continue] : $name}}]
  set cells [regexp -all {inst:|obstruction} $entry]
  if {[llength $others] == 0 && $cells == 0 && [llength $hosts] == [llength $mine]} { continue }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x1 y1 x2 y2]} {
    set near 0
    foreach name $mine {
      if {![dict exists $anchor_boxes $name]} { continue }
      lassign [lmap value [dict get $anchor_boxes $name] {expr {$value / double($micron)}}] a1 b1 a2 b2
      if {$x1 <= $a2 + 0.1 && $x2 >= $a1 - 0.1 && $y1 <= $b2 + 0.1 && $y2 >= $b1 - 0.1} { set near 1 }
    }
    if {$near && [llength $hosts] == [llength $mine] && $cells == 0} {
      puts "marker at a branch's start: [string map {\n { } \t {}} [string trim $entry]]"
      continue
    }
  }
  incr markers
  puts "marker: [string map {\n { } \t {}} [string trim $entry]]"
}
close $report
puts "markers on routed nets: $markers"
write_def $out/routed_scratch.def
if {$markers > 0} {
  error "$markers design rule markers on the routed nets"
}
