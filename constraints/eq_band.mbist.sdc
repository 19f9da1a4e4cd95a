# The collars sit on the function clock and bist_en is an ordinary timed
# input, so memory BIST has the function mode's constraints.
source [file join [file dirname [info script]] eq_band.func.sdc]
