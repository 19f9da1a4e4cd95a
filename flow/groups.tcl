# Placement groups grown from their seed instances.
#
# The regions' members are named by module, but synthesis keeps module names
# on registers only. Each ungrouped logic cell joins the group of the nearest
# grouped cell through the netlist, counted in nets, so that the logic
# between a region's registers is placed with them. Nets of more than
# max_fanout pins (clock, resets, scan enable) are not followed.

proc grow_groups {block max_fanout} {
  set frontier {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      lappend frontier $inst
    }
  }
  set joined 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set group [$inst getGroup]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $max_fanout} {
          continue
        }
        foreach pin $pins {
          set other [$pin getInst]
          if {[$other getGroup] ne "NULL" || [[$other getMaster] getType] ne "CORE"} {
            continue
          }
          $group addInst $other
          lappend next $other
          incr joined
        }
      }
    }
    set frontier $next
  }
  return $joined
}
