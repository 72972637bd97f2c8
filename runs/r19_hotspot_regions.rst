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
violation, and timing holds in every mode and corner.

4 The run repeated
==================

The build folder and sign-off output of sections 2 and 3 were lost with
the machine before the drop inside each region and the slack by corner
were read from them. The run was therefore repeated: the same command at
4 threads, in a checkout of commit a22f3ed (whose flow, constraints and
stage scripts equal e240462's), on a copy of run r20's build folder taken
when its clock tree had been built (r20 rebuilt release 1.3's layout from
an empty folder, run r20, section 4). It ran from 03:03 to 04:44 UTC,
beside r20's flow and sign-off. The stage again logged 2 regions, 4 straps
and 58 via stacks, 25 clock buffers padded and 3 hold buffers; global
routing had no overflow (6.64 m of wire), detailed routing 0 violations,
and the repair stage read +0.312 ns slow setup and +0.036 ns fast hold, as
before. The same ``--only`` sign-off, from 04:45 to 05:23 UTC beside r20's
release run, gave::

   PASS  antenna      1 of 1 items passed, 302 s
   PASS  power        3 of 3 items passed, 623 s
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  lvs          13 of 13 items passed, 1694 s
   PASS  electrical   28 of 28 items passed, 1756 s
   PASS  slack        60 of 60 items passed, 1757 s
   PASS  routing      6 of 6 items passed, 1866 s
   PASS  ir           2 of 2 items passed, 2155 s
   SIGNOFF PARTIAL htd (not signed off): 8 passed

5 Before and after
==================

"Before" is run r20's sign-off, the release layout with no region (its
figures equal r18b's); "after" is this run's repeated sign-off. The drops
are the worst pin drops inside each region's box and on the whole die, read
from the sign-off IR CSVs by ``scripts/ir_map.py --box``, at the virus
run's power (typical corner)::

   python3 scripts/ir_map.py SIGNOFF/ir --box 452,723,602,873 --box 1725,1640,1875,1790

=================================== ============= ============= ==========
Drop (mV)                           Before (r20)  After (r19)   Change
=================================== ============= ============= ==========
Region 1, VDD                       6.90          6.81          −0.09
Region 1, VSS                       6.36          6.29          −0.07
Region 2, VDD                       3.89          3.83          −0.06
Region 2, VSS                       3.64          3.63          −0.01
Whole die, VDD (sign-off ir check)  6.90 (0.575%) 6.81 (0.567%) −0.09
Whole die, VSS (sign-off ir check)  6.36 (0.530%) 6.29 (0.524%) −0.07
=================================== ============= ============= ==========

Worst slack by corner from the sign-off slack check (ns); func and mbist
read the same, and hold is the same in every mode:

============== ============= ============= =============
Check          Slow          Typical       Fast
============== ============= ============= =============
setup, before  +0.276        +1.885        +2.612
setup, after   +0.312        +1.901        +2.620
shift setup,   +4.950        +6.376        +7.153
before
shift setup,   +4.945        +6.373        +7.152
after
hold, before   +0.061        +0.034        +0.018
hold, after    +0.072        +0.062        +0.036
============== ============= ============= =============

The stage lost no timing: func setup rose by 0.036 ns at the slow corner,
shift setup moved by 5 ps or less, and hold rose at every corner (the
stage's own repair inserted three hold buffers; the cause of each gain was
not traced). The slow-corner
setup path after the stage is ``u_inv.op[19]`` to ``u_inv.operand_b[13]``,
and the worst hold path is still at ``u_inv3`` ``A_DIN[25]`` at the typical
and fast corners.

What the planted regions gained is small: 0.06 to 0.09 mV on VDD and 0.01
to 0.07 mV on VSS, about 1% of the drop. The grid already has a TopMetal1
strap of each net every 60 µm, with a rail stack under it at every rail
(``flow/pdn.tcl``), so one more strap of each net in a 150 µm region adds
stacks only along that one strap. Where the drop inside the region arises
(rails, Metal5 or the straps above) was not analysed, so it is not known
how much a denser repair would gain; the stage's result at a real hot spot
has not been seen, since no sign-off run has had one.

The current-density check on this run's IR output (``scripts/current_density.py``
with this run's DEF) passes. The new stacks draw current along the rails
towards them, so the worst Metal1 rail ratio rose from 0.282 to 0.307 on
VDD (at (431, 798) µm, west of region 1) and from 0.249 to 0.286 on VSS;
the stacks' own Metal1 pads read 0.069 and 0.062, and every other ratio
stayed within 0.01 of r20's.

The IR map of the repeated run is ``runs/img/r19_ir.png`` (the same scale
as ``runs/img/r18_ir.png``, red at 7 mV); the zoom on region 1 with the
new straps is ``runs/img/r19_region1.png``.

.. image:: img/r19_ir.png
