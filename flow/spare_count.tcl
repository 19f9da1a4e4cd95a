# spare cells still in place, fixed and with their inputs on their group's tie
set spare_cells 0
set spare_fixed 0
set spare_untied 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_cells
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    incr spare_fixed
  }
  set group [regsub {_[a-z]+[0-9]*$} [$inst getName] {}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${group}_tie"} {
        incr spare_untied
      }
    }
  }
}
puts $report "spare cells $spare_cells, $spare_fixed fixed, $spare_untied inputs off their tie"
