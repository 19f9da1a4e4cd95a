# The spliced DEF as the ECO's database, with the base's dont_touch marks

foreach lef [split $::env(LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_OUT)/routed.def
set block [ord::get_db_block]

# A database read from a DEF has no dont_touch marks: the spare gates and
# their ties get theirs back, as the placement stage set them.
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch true
    incr marked
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch true
  }
}
puts "dont_touch on $marked spare gates and ties"
write_db $::env(ECO_OUT)/routed.odb
