# BIST runs on the function clock, started from the register port or the TAP
# and reaching the collars over the spine, so memory BIST has the function
# mode's constraints.
source [file join [file dirname [info script]] tabla_eq.func.sdc]
