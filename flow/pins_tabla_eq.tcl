# Since release 2.0 the top's pins are those of release 1.1's abstract too.
# The pin placer had put the west pins by the netlist, and the clock gates
# of release 2.0 moved 98 of them.
source flow/pins_abstract.tcl
