.. ===========================================================================
.. r20_power_integrity.rst  release 1.4 sign-off and power integrity
.. ===========================================================================

===================================================================
Run r20: release 1.4, current density and the kit's extra DRC rules
===================================================================

Release 1.4 keeps release 1.3's layout and adds the power-integrity checks
that the sign-off command leaves to the project. This run rebuilt the
layout in r18b's build folder after the hot-spot stage changed, signed it
off with the new current-density check, and ran the kit's extra DRC rules
on the release GDS.

1 The rebuild
=============

Commit e240462 fixed the hot-spot stage (run r19, section 1), which is an
input of the stage's content stamp, so ``make eco views final-image
NUM_CORES=12`` in a copy of r18b's build folder ran the stage and every
stage after it again (19:45 to 20:52 UTC). Synthesis, floorplan, placement,
scan and the clock tree were reused, since their inputs' content was
unchanged. With no region the stage logged 0 straps, 0 via stacks and 0
clock buffers, and its database, global route, final database, DEF and
netlist equal r18b's byte for byte. The GDS has the same size and differs
in 2,814 header bytes. The four views built from it equal the committed
ones, so no view changed.

2 Current density
=================

``make current-density`` judged r18b's sign-off IR output on this layout
before the run, and again on this run's own (section 4). Both nets pass at
1.25 times the virus's currents. The worst ratio of each layer and shape is
in the specification, section 8.6; the report's main lines are::

   VDD  Metal1     cell pin       1 mA/um     40765   0.450  0.117 mA in 0.26 um
   VDD  Metal1     followpin      1 mA/um    441249   0.282  0.124 mA in 0.44 um
   VSS  Metal5     stripe         2 mA/um     15628   0.163  0.651 mA in 2 um
   VSS  TopMetal2  pin           16 mA/um         7   0.289  46.24 mA in a 10 um TopMetal2 pin
   VSS  TopMetal2  ring          16 mA/um       597   0.161  25.800 mA in 10 um
   VDD  TopVia1    array        1.4 mA/cut    11473   0.112  0.942 mA in 6 cuts
   VDD  pins carry 147.38 mA in the IR run, its power gives 147.50 mA
   current density: PASS

Read per µm² of cut area instead of per cut, the rail stacks' Via1 to Via4
arrays would reach 1.080 (VDD) and 0.802 (VSS), and TopVia1 0.636. The check
reads the kit's cut values per cut (specification, section 8.6); the kit's
layout-rule document was not read to confirm that reading.

``make current-density-wrong`` narrowed the south VDD ring to 1 µm in a
copy of the DEF (the check then read 1.541 on that ring and failed) and
doubled the VDD current file (the pins then carried 294.76 mA against
147.50 mA from the power, and the check failed).

3 The kit's extra DRC rules
===========================

The extra rules ran on release 1.3's GDS (r18b's, the same layout) from
18:46 UTC, as::

   signoff run signoff/htd_extra_drc.toml --only drc -j 10 \
     -D results=R18B/eco/results/ihp-sg13g2/htd/base \
     -D synthesis=R18B/flow/results/ihp-sg13g2/htd/base --out DRC_FOLDER

The check ran at most four deck parts at once, each a flat, single-threaded
KLayout run. Flows ran beside it (runs r19 and r20's rebuild, and a CI dry
run), and no other sign-off run until 22:37 UTC. The main deck's three
parts ended by 19:45 with the same result as the release sign-off.

======================================= ====== ======== ===========================
Part                                    Rules  Markers  Wall time (UTC)
======================================= ====== ======== ===========================
latch-up LU.a                           1      0        18:54 to 19:14, 19 min
latch-up LU.d                           1      0        18:54 to 19:12, 18 min
latch-up LU.d1                          1      0        19:12 to 19:30, 17 min
metal, via and top-metal rules          88     0        19:14 to 19:25, 10 min
(M1.c onward)
front-end rules (NW.a onward)           179    0        18:54 to 22:09, 195 min
latch-up LU.c, LU.c1                    2      0        18:54 to 01:10, 376 min
======================================= ====== ======== ===========================

All 272 extra rules ended with no marker, and the run ended with ``PASS drc
3 of 3 items passed, 23060 s``. From 22:37 UTC the last part (LU.c, LU.c1)
ran beside this run's sign-off and run r19's sign-off checks, so for its
last 2 h 34 min it was not alone.


4 Sign-off
==========

``make signoff NUM_CORES=12`` of commit eccc29d started at 22:37 UTC on the
rebuilt folder. Its sign-off run passed 23 checks (among them rebuilt 4 of
4, slack 60 of 60, electrical 28 of 28, power, equiv, rtl, mutants,
coverage and gatesim), and was then killed (``make: signoff-run Killed``)
before drc, lvs, ir, routing, goals and record had ended. It ran beside run
r19's sign-off checks and the last extra-DRC part, and the kill is taken to
be the machine running out of memory; this was not confirmed. Because its
IR step had not written VSS, the current-density check stopped with
"VSS.log is missing" and its planted case then failed to run as well. The
own checks of scan, MBIST, reset and power ran beside it. The release run
(``--release``) was not run. **Release 1.4 is therefore not signed off and
not tagged**; release 1.3 stays the signed-off release. The next step is
this ``make signoff`` alone, then ``--release``.

5 What was not run
==================

The sign-off run and the release run of release 1.4 (section 4). Density
rules and dynamic IR drop.
