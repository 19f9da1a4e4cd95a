# pins from the frozen abstract
# Each signal pin of the abstract is one rectangle around its placement
# point, in R0. The supply pins come from the grid script. Reads:
# block, frozen_abstract
set handle [open $frozen_abstract r]
set abstract_pins {}
set name ""
set in_pins 0
while {[gets $handle line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    set in_pins 0
  } elseif {!$in_pins} {
    continue
  } elseif {[regexp {^\s*- (\S+) \+ NET .*USE SIGNAL} $line -> pin]} {
    set name $pin
  } elseif {[regexp {^\s*- } $line]} {
    set name ""
  } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation]} {
    if {$orientation ne "N"} {
      error "pin $name of $frozen_abstract is in $orientation, not N"
    }
    lassign $shape layer x1 y1 x2 y2
    lappend abstract_pins [list $name $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
    set name ""
  }
}
close $handle

set design_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend design_pins [$bterm getName]
  }
}
set abstract_names [lsort [lmap pin $abstract_pins {lindex $pin 0}]]
if {$abstract_names ne [lsort $design_pins]} {
  error "the ports differ from the pins of $frozen_abstract"
}

# Each pin is made from the abstract's own rectangle, in database units,
# since a pin placed by its centre moved an odd width by one nanometre.
# Every pin is locked, which the DEF writes as fixed, as place_pin did.
if {[$block getDbUnitsPerMicron] != 1000} {
  error "the abstract's units are nanometres, the database's are not"
}
set tech [[ord::get_db] getTech]
foreach pin $abstract_pins {
  lassign $pin name layer x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus LOCKED
}
puts "pins: [llength $abstract_pins] placed from $frozen_abstract"
