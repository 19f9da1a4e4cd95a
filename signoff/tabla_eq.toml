include = ["signoff/tabla_eq.limits.toml", "signoff/tabla_eq.bumps.toml", "signoff/tabla_eq_common.toml"]
design = "designs/tabla_eq.json"

[vars]
# the partition's run whose power each copy counts with; make signoff
# points it at the partition's sustained run for the sustained workload
band_report = "build/signoff/eq_band/report.json"
# the top's abstract at release 1.1; make since-1.1 puts 1.1's routed top in
# its place for the cells added, removed, resized and moved since
frozen_start = "signoff/tabla_eq_1.1_abstract.def"

[files]
synth = "build/tabla_eq/synth.v"
def = "build/tabla_eq/final.def"
gds = "build/tabla_eq/final.gds"

# Since release 1.1 the top changes only under its released abstract, so the
# chip's floorplan and the neighbours' pin orders stay.
[frozen]
start = "$frozen_start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 adds spare cells under the abstract handed off with release 1.1"
