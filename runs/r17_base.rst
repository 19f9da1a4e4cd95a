r17: the base of release 1.3 rebuilt and held to r16
=====================================================

Release 1.3 is a metal-only change of release 1.2's routed top, so make must
rebuild that top from the sources and the ECO must start from exactly it.
``eco/base.sha256`` holds r16's hashes: both levels' routed DEFs, both GDS
contents, and the partition's LEF, netlist, parasitics and three Liberty
views. ``make eco-base`` hashes the rebuilt files and stops before the ECO
if one differs.

Rebuild from an empty build folder
----------------------------------

A clone at commit 2a083e5 with an empty build folder, on this machine::

  make final-eq_band final-tabla_eq

took 10 minutes on 8 threads and exited 0. Every DEF and view hashed the
same as r16's. The two GDS files did not: KLayout writes the date into the
library and each structure. With those dates set to zero
(``scripts/gds_hash.py``) they are equal to r16's::

  18a9e89c...71fc  build/tabla_eq/final.def   (r16 the same)
  d9b7832c...05a3  build/eq_band/final.def    (r16 the same)
  73f28839...2bb9  build/eq_band/final.gds    content, dates zeroed (r16 the same; raw sha256 differs)
  502fe59d...9fe5  build/tabla_eq/final.gds   content, dates zeroed (r16 the same)

The working checkout's build (rebuilt in the last session from the same
sources) and the run at 99ca13f on another machine, which gave r16's
figures to the last digit, agree with this.

A wrong base stops the ECO
--------------------------

With 1.1's routed top (rebuilt from ce0b403 by ``make since-1.1``) named as
the base::

  make eco-base ECO_BASE_DEF=build/release_1.1/build/tabla_eq/final.def
  DIFFERENT build/release_1.1/build/tabla_eq/final.def (a5d6b121..., release 1.2 18a9e89c...)
  eco base: not release 1.2's layout, so the ECO does not run
  make: *** [tools/eco.mk:24: build/eco/base.pass] Error 1

The top build that differed in r15
----------------------------------

In r15 one top build gave other figures than the record and release runs,
from what should have been the same sources. We did not find which input
differed. That build ran while the spare scripts were being edited, and a
stage reads its scripts when it starts, so a script saved between two
stages gives a layout that no commit describes. Since then every rebuild
of 2a083e5 or a later commit with the same flow (r16, the run at 99ca13f
on another machine, this one, and CI, which runs ``make eco-base`` on its
own machine at every landing) gave the same DEFs.

What could still make a rebuild differ: another thread count (every stage
runs at the pinned 8, and the placer and router give other results at
another count), another version of the synthesis or layout tool
(``tools/README.rst`` lists the ones used), and the GDS dates, which the
check leaves out. Each of these stops the ECO at ``make eco-base`` rather
than letting it run on another base.
