.. ===========================================================================
.. r19_hotspot_regions.rst  hot-spot stage on two planted regions
.. ===========================================================================

==================================================
Run r19: the hot-spot stage on two planted regions
==================================================

The hot-spot repair stage (``flow/hotspot.tcl``) had logged 0 straps, 0 via
stacks and 0 clock buffers in every run from r08 to r18b, since no sign-off
IR run had a region over the criterion of the specification, section 8.5.
This run gives the stage two regions by hand, on release 1.3's clock-tree
database, and carries the result through routing, the repair stage and the
sign-off checks of the layout, so that the stage is seen to work. The
release keeps its own, empty, region list.

1 Defects found before the run
==============================

A first try of this run, and a test of the stage on the placed database
(``tests/hotspot``), showed two defects (design review findings H1 and H2):

- The rail via stack was copied from the net's first TopMetal1 strap in the
  database, and odb lists the newest wire first. From the second region on
  that was the strap just added over an SRAM, with no stack under it, so the
  second region got no stack while the log counted them (58 logged, 21
  placed in the first try).
- The via from a new strap up to TopMetal2 was the first grid via of at
  least 5 × 1.5 µm, which is the ring corners' 10 × 10 µm via. It reached
  2 µm past the new 6 µm strap onto the other net's new strap, 2 µm away: a
  VDD to VSS short on TopMetal1 at every TopMetal2 crossing.

The first try was stopped in its repair stage. Commit e240462 reads the
stack once from the built grid and sizes each crossing via to the two
straps it joins; the test now fails on an unchanged grid, a stage that adds
no strap, and abutting straps. With no region the fixed stage writes the
same database byte for byte as before (run r20).

2 The run
=========

Checkout e240462, build folder a copy of r18b's, make with 4 threads::

   make eco final-image NUM_CORES=4 \
     HTD_HOTSPOTS='{452 723 602 873} {1725 1640 1875 1790}'

The list is part of the hot-spot stage's stamp, so the stage and everything
after it ran again, from 19:48 to 21:46 UTC (beside run r20's flow and the
extra-rule DRC). Region 1 holds r18b's worst VDD and VSS tiles, at the top
of band B where its multiply lanes meet CORR0; region 2 lies in band A
where the FMA meets the INV1 macro. The stage logged::

   [INFO FLW-0940] 2 hot-spot regions
   [INFO FLW-0942] 4 straps and 58 via stacks added
   [INFO FLW-0943] 25 clock buffers padded
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The test's checker, run on the stage's input and output, counts the same
58 stacks, each complete from Metal1 to TopMetal1 on a rail of its net:

======== ===== ====== ======= ================ ===============
Region   Net   Straps Stacks  Vias to          Vias to
                              TopMetal2        Metal5
======== ===== ====== ======= ================ ===============
1        VDD   1      10      3                6
1        VSS   1      11      2                5
2        VDD   1      18      2                3
2        VSS   1      19      2                3
======== ===== ====== ======= ================ ===============

Each new strap is 6 µm wide and 2 µm from the other net's, and runs over
the SRAM at the region's edge (CORR0, INV1) as the grid's own straps do;
the stacks stop where the rails stop. Global routing had no overflow
(6.64 m of wire), and detailed routing and the repair stage's reroute ended
with 0 violations.

3 Sign-off checks
=================

``signoff run signoff/htd.toml --only routing,antenna,drc,lvs,power,ir,slack,electrical
-j 3`` on this run's final database, in its own output folder, from
22:37 UTC, gave::

   PASS  antenna      1 of 1 items passed, 311 s
   PASS  power        3 of 3 items passed, 1338 s
   PASS  electrical   28 of 28 items passed, 1363 s
   PASS  slack        60 of 60 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1847 s
   PASS  lvs          13 of 13 items passed, 1871 s
   PASS  routing      6 of 6 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2207 s
   SIGNOFF PARTIAL htd (not signed off): 8 passed

So the planted straps and stacks gave no DRC marker, open, short or antenna
violation, and timing holds in every mode and corner. The repair stage's
own reading was slow setup +0.312 ns and fast hold +0.036 ns, against
+0.276 ns and +0.018 ns in r18b. The drop inside each region and the
sign-off's slack by corner were not yet read from this run's output, so
the before-and-after table of drop and timing is still to be written;
r18b's worst drops inside the regions were 6.90 mV (VDD) and 6.36 mV (VSS)
in region 1, and 3.89 mV and 3.64 mV in region 2.
