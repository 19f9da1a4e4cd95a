source flow/pins_abstract.tcl
