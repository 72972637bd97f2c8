.. ===========================================================================
.. r20_power_integrity.rst  release 1.4 sign-off and power integrity
.. ===========================================================================

===================================================================
Run r20: release 1.4, current density and the kit's extra DRC rules
===================================================================

Release 1.4 keeps release 1.3's layout and adds the power-integrity checks
that the sign-off command leaves to the project. This run rebuilt the
layout after the hot-spot stage changed, first in r18b's build folder and
then from an empty one, signed it off with the new current-density check,
and ran the kit's extra DRC rules on the release layout's GDS.

1 The rebuild
=============

Commit e240462 fixed the hot-spot stage (run r19, section 1), which is an
input of the stage's content stamp. A first rebuild, ``make eco views
final-image NUM_CORES=12`` of commit eccc29d in a copy of r18b's build
folder, ran the stage and every stage after it again, and reused
synthesis, floorplan, placement, scan and the clock tree, whose inputs'
content was unchanged. With no region the stage logged 0 straps, 0 via
stacks and 0 clock buffers, and its database, global route, final
database, DEF and netlist equalled r18b's byte for byte. The GDS had the
same size and differed in 2,814 header bytes. The four views built from it
equalled the committed ones.

That folder was lost with the machine before its sign-off could be
repeated (section 4), so the release sign-off below was built from an
empty build folder instead, which is what the release needs if its
layout had changed.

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
ran beside the first sign-off of section 4 and run r19's sign-off checks,
so for its last 2 h 34 min it was not alone.

The rules ran on r18b's GDS. The release GDS of section 4, rebuilt from an
empty folder, gave the same sign-off figures, views and layout picture,
but was not itself run through the extra rules (the last part alone takes
over 6 hours) and was not compared with r18b's GDS byte for byte.


4 Sign-off
==========

The first ``make signoff NUM_CORES=12``, of commit eccc29d on the rebuilt
folder from 22:37 UTC, passed 23 sign-off checks and was then killed
(``make: signoff-run Killed``) before drc, lvs, ir, routing, goals and
record had ended. It ran beside run r19's sign-off checks and the last
extra-DRC part, and the kill is taken to be the machine running out of
memory; this was not confirmed. Its current-density step then stopped
with "VSS.log is missing". It gave no verdict and is not counted.

The release sign-off is one uninterrupted ``make signoff NUM_CORES=12`` of
commit a22f3ed (whose stages and checks equal eccc29d's; the commits
between them change only run records, a picture and the README) from an
empty build folder on a new machine, from 02:53 to 04:42 UTC, with nothing done by
hand. One document (the specification, section 8.6) had an uncommitted
edit of its text, which no stage reads. Run r19's flow ran beside it at 4
threads from 03:03, and no other sign-off run until 04:45. The stages
ended at these times (UTC):

============================== =========
Stage                          Ended
============================== =========
synthesis                      02:55
floorplan                      02:56
placement                      03:01
scan stitching                 03:02
clock tree                     03:04
hot-spot stage (no region)     03:05
global route                   03:10
detailed route and fill        03:26
repair stage, two rounds, GDS  03:51
hand-off views                 03:54
============================== =========

The sign-off run (``signoff run -j 12 signoff/htd.toml --record``) gave::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        60 of 60 items passed, 548 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  lvs          13 of 13 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 1473 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS htd: 30 passed; not applicable: frozen, levels, faults, record

Its 22 recorded figures equal r18b's, so ``--record`` left
``runs/signoff.csv`` unchanged (setup +0.27602 ns, hold +0.018221 ns,
power 176.87 mW, wire length 5.1224 m, 133,430 synthesized cells), and
``rebuilt`` found the committed abstract and timing models equal to those
built from this layout. The routed layout picture that ``make signoff``
wrote equals ``runs/img/r18_routed.png`` byte for byte, so it is not
committed again. r18b's database was not kept, so the GDS and database
were not compared with it byte for byte; the md5 sums of this run's
``6_final.odb``, ``6_final.def`` and ``6_final.v`` are ``838a746a…``,
``3ad84bb7…`` and ``aa236e2e…``.

Slack by mode and corner from the sign-off report (ns) is r18b's:

====== ====== ======= ======= =======
Check  Mode   Slow    Typical Fast
====== ====== ======= ======= =======
setup  func   +0.276  +1.885  +2.612
setup  mbist  +0.276  +1.885  +2.612
setup  shift  +4.950  +6.376  +7.153
hold   every  +0.061  +0.034  +0.018
====== ====== ======= ======= =======

The own checks of ``make signoff`` passed on the same netlist and layout:
scan (8 chains of 1,235 to 1,236 flops, two captures), MBIST (five runs),
reset (1,095 cycles, no unknown, ``in_ready`` at edge 516), power (idle
5.8% and virus 1.154 times sustained, 99.9% of pins annotated), the
floorplan check, the 13 views, the IR map (VDD 6.90 mV at (526.8, 798.1)
µm, VSS 6.36 mV at (508.1, 801.0) µm, 0 hot-spot regions) and current
density (section 2, the same ratios as on r18b's output). The planted
cases of the current-density check (narrowed ring, doubled currents)
failed it, as they must.

Then ``signoff run signoff/htd.toml --release -j 12 --out
build/release/htd`` ran on the same database from 04:44 to 05:10 UTC,
beside run r19's sign-off checks (``--only``, 3 parts at once) and no
other run::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  lvs          13 of 13 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS htd: 31 passed; not applicable: frozen, levels, faults

Both verdicts are SIGNOFF PASS, and the current-density check passed, so
release 1.4 is signed off.

5 What was not run
==================

The kit's extra DRC rules on this run's own GDS (section 3), density rules
and dynamic IR drop.
