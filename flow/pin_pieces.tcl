# Supply pins of a partition cut into the pieces through which it draws its
# current.
#
# The grid stage makes each strap on the pin layer one pin shape across the
# whole core. A model that takes a pin shape's current at its centre then
# sees the partition's current enter the level above along one line. Here
# each such shape is cut into abutting pieces, one for each strap of the same
# net on the layer below that crosses it, with the cuts halfway between
# neighbouring straps: a piece is one strap pitch wide and centred on its
# strap, and the first and last run on to the shape's ends. The metal is the
# same; only the pin shapes change, so the DEF and the abstract written from
# it agree.
#
# Reads: block, micron, pdn_pin_layer, piece_strap_layer
# Writes: build/<level>/pin_pieces.rpt

proc pin_piece_straps {net layer_name ylo yhi xlo xhi} {
  # centres of the net's straps on layer_name that run across [ylo, yhi]
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne $layer_name} continue
      if {[$wire yMin] > $ylo || [$wire yMax] < $yhi} continue
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$centre <= $xlo || $centre >= $xhi} continue
      lappend centres $centre
    }
  }
  return [lsort -integer -unique $centres]
}

proc pin_pieces {block pin_layer_name strap_layer_name report_file} {
  set tech [[ord::get_db] getTech]
  set pin_layer [$tech findLayer $pin_layer_name]
  set micron [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report "supply pin shapes on $pin_layer_name cut at the $strap_layer_name straps of their net"
  set total_shapes 0
  set total_pieces 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![$net isSpecial]} continue
    set sig [$net getSigType]
    if {$sig ne "POWER" && $sig ne "GROUND"} continue
    set shapes 0
    set pieces 0
    set widths {}
    foreach bpin [$bterm getBPins] {
      # the pin's shapes as layer and corners, cut where they lie on the pin
      # layer, then the pin made again from them
      set status [$bpin getPlacementStatus]
      set rects {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set xlo [$box xMin]
        set xhi [$box xMax]
        set ylo [$box yMin]
        set yhi [$box yMax]
        if {[$layer getName] ne $pin_layer_name} {
          lappend rects [list $layer $xlo $ylo $xhi $yhi]
          continue
        }
        set centres [pin_piece_straps $net $strap_layer_name $ylo $yhi $xlo $xhi]
        if {[llength $centres] < 2} {
          error "pin_pieces: [$bterm getName] shape at y [expr {$ylo / double($micron)}] crosses [llength $centres] straps"
        }
        # cuts halfway between neighbouring straps
        set edges [list $xlo]
        for {set i 1} {$i < [llength $centres]} {incr i} {
          set left [lindex $centres [expr {$i - 1}]]
          set right [lindex $centres $i]
          lappend edges [expr {($left + $right) / 2}]
        }
        lappend edges $xhi
        for {set i 0} {$i < [llength $centres]} {incr i} {
          set x0 [lindex $edges $i]
          set x1 [lindex $edges [expr {$i + 1}]]
          lappend rects [list $layer $x0 $ylo $x1 $yhi]
          lappend widths [expr {($x1 - $x0) / double($micron)}]
          incr pieces
        }
        incr shapes
      }
      odb::dbBPin_destroy $bpin
      set remade [odb::dbBPin_create $bterm]
      foreach rect $rects {
        odb::dbBox_create $remade {*}$rect
      }
      $remade setPlacementStatus $status
    }
    if {$shapes == 0} {
      error "pin_pieces: [$bterm getName] has no shape on $pin_layer_name"
    }
    set widths [lsort -real $widths]
    puts $report [format "%-4s %3d shapes cut into %4d pieces, %.3f to %.3f um wide" \
      [$bterm getName] $shapes $pieces [lindex $widths 0] [lindex $widths end]]
    incr total_shapes $shapes
    incr total_pieces $pieces
  }
  if {$total_shapes == 0} {
    error "pin_pieces: no supply pin on $pin_layer_name"
  }
  close $report
}

pin_pieces $block $pdn_pin_layer $piece_strap_layer $build/pin_pieces.rpt
