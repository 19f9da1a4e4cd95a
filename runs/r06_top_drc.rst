r06: DRC of the top at sign-off
===============================

``signoff run signoff/tabla_eq.toml --only drc`` failed three rules that
stock blocks don't break: V6.S.1-2-3 (30,050), M7.W.2 (110) and M4.S.2 (66).

V6.S.1-2-3 and M7.W.2 came from the grid's M6 to M8 stacks. M6 and M8 run the
same way, so the grid generator built one via per overlap. The 0.288 um M6
strap chose the wide via rule, whose 0.288 um cuts got a 0.322 um pitch
(34 nm apart), and the M7 pad covered the whole overlap, up to 696 um long.
Both M6 to M8 connections now use single cuts of the plain rule, split at
0.12 um, each with its own 32 x 70 nm M7 pad. At 0.112 um the router
reported M7 end-of-line keepout faults on the grid; 0.12 um leaves 50 nm
between pads.

M4.S.2 came from the SRAM's LEF view, which the GDS merge drew as metal in
the partition's GDS: each signal pin stands 24 nm from a supply pin. The
partition's own sign-off had sampled none of those windows. A macro with no
layout is now written as an empty cell, and sign-off treats it as a black
box.

::

  rule          before       after (seed 1, 168 of 840 windows)
  V6.S.1-2-3    30,050       0
  M7.W.2        110          0
  M4.S.2        66           0
  stock         216,647      116,848
  slack         +11.1/+4.3   +7.9/+9.0 ps setup/hold
  router        0            0 (slack, routing and grid pass)

The single cuts have about a sixth of the V6 cut area and a third of the V7
area of the old arrays. The top's IR drop of r05 was measured while these
connections changed and has not been repeated on the final grid.
