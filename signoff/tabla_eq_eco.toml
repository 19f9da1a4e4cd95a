# Release 1.3: the top after the second-window ECO in metal, on release
# 1.2's routed top rebuilt from this project (eco/, tools/eco.mk)
include = ["signoff/tabla_eq.limits.toml", "signoff/tabla_eq.bumps.toml", "signoff/tabla_eq_common.toml"]
name = "tabla_eq_eco"
design = "build/eco/tabla_eq.json"

[vars]
# the partition's run whose power each copy counts with; make signoff
# points it at the partition's sustained run for the sustained workload
band_report = "build/signoff/eq_band/report.json"

# the patched RTL synthesized in the patched copy, and the ECO'd layout
[files]
synth = "build/eco/build/tabla_eq/synth.v"
def = "build/tabla_eq_eco/final.def"
gds = "build/tabla_eq_eco/final.gds"

# The fix is made in M1 to M3 and their vias, so every other mask of the
# base stays (doc/plan.rst, Release 1.3 ECO).
[frozen]
start = "build/tabla_eq/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only fix after tapeout: release 1.2's cells, places, clock tree, ports and upper masks are kept"

# a metal-only change moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
