.. ===========================================================================
.. r13_rebuild_near_limit.rst  clean rebuild with the near-limit repair
.. ===========================================================================

==============================================================
Run r13: clean rebuild with drivers repaired near their limit
==============================================================

``make signoff NUM_CORES=12`` from an empty build folder on a new machine,
at commit d12f489 through detailed routing and with the repair stage of
commit c3a9234 (committed before the stage began; the stage's input stamp
holds that file's content). The flow is unchanged from run r11 through
detailed routing; the repair stage now buffers SRAM outputs within 20% of
their capacitance limit (d12f489) and repairs every driver pin within 10%
of its limit as a miss (c3a9234). The run was stopped by the end of the
session during the second repair round: the flow's final report, the GDS,
sign-off and the own checks did not run, and nothing here is signed off.

1 Flow on 12 threads
====================

================= ======== ====================================================
Stage             Minutes  Result
================= ======== ====================================================
Synthesis         4        as r11
Floorplan         1        as r11
Placement         10
Scan, checks      2
Tree              4
Hot-spot stage    4        0 straps, 0 via stacks, 0 clock buffers (no region)
Global route      12       no overflow, 6,479,546 µm of wire (as r11)
Detailed route    53       with fill; 0 antenna violations after repair
Repair round 1    75       see sections 2 and 3
================= ======== ====================================================

Through detailed routing the result is that of run r11, which ran on 8
threads: the round read 141,911 router patches in the routed database and
the same timing on its extraction as r11's first round did::

   [INFO FLW-0977] 141911 router patch shapes in 6_0_routed.odb
   [INFO FLW-0961] slow: setup -0.021 ns, hold -0.035 ns
   [INFO FLW-0961] typ: setup 2.132 ns, hold -0.033 ns
   [INFO FLW-0961] fast: setup 2.787 ns, hold -0.027 ns

So the flow repeats at either thread count up to the repair stage, and the
whole chain from an empty folder takes about 90 minutes to the routed
database on 12 threads.

2 Repair round 1
================

The stage read the timer's full capacitance listing (77,463 driver pins)
and found 13 within 10% of their limit, besides the pins already over it;
the SRAM-output check then found six more within 20%::

   [INFO FLW-0988] 77463 driver pins read, 13 within 10% of their capacitance limit
   [INFO FLW-0975] u_inv1.u_macro/A_DOUT[58]: cap 0.07 against 0.06, one buffer beside the macro pin
   [INFO FLW-0975] u_inv.notice_data[23]$_DFFE_PN0P_/Q: cap 0.30 against 0.30, loads split into 2 buffered groups
   [INFO FLW-0975] u_score.strip_now[4]$_DFFE_PN0P_/Q: cap 0.2963 against 0.3000, loads split into 2 buffered groups
   ...
   [INFO FLW-0976] 21 slew and capacitance misses on extracted parasitics, 32 buffers
   [INFO FLW-0985] 736 macro output nets checked, 6 buffered

The first two lines come from the timer's violator list (two decimals):
``u_inv1`` ``A_DOUT[58]`` and one flop output stood over their limits on
the routed database, as in run r11. ``u_score.strip_now[4]`` at 296.3 fF
is the flop output that run r12 left at 297 fF.

One of the 13, ``place25717/X`` with a single load, was split into one
group: a buffer at that load takes the driver's load pin but not its wire,
so the driver's capacitance barely falls. This is a weakness of the
repair's group rule for one-load nets; whether it leaves that driver near
its limit was not read.

The round then swapped or buffered 14 weak drivers, repaired setup on its
estimates (the resizer's table read -0.236 ns at its start and +0.110 ns at
its end, against the round's 0.10 ns margin), and inserted 45 hold buffers;
240 cells were new, resized or moved, and 82,531 nets were routed again.

3 Round 1 result
================

The round took 75 minutes on 12 threads (15:45 to 17:00), the detailed
route of every net included, and wrote 142,032 router patches. Its own
final report, on its extraction at the three corners, read::

   [INFO FLW-0970] 142032 router patch shapes in 6_0_eco1.odb
   [INFO FLW-0961] slow: setup -0.027 ns, hold 0.054 ns
   [INFO FLW-0961] typ: setup 1.908 ns, hold 0.055 ns
   [INFO FLW-0961] fast: setup 2.770 ns, hold 0.001 ns
   tns max -0.027
   fanout34914/X                             8      9        (VIOLATED)

The same report lists no slew or capacitance violator. Setup is 0.027 ns
short at the slow corner (TNS -0.027 ns, one endpoint), one buffer drives
nine loads against the fanout limit of eight, and hold at the fast corner
is +0.001 ns; the second round, aimed 0.20 ns past the setup limit, is
there for these. Run r12's round read -0.032 ns of setup on r11's
first-round database.

4 Not run
=========

The second round was running when the session ended. The flow's final
report and GDS, ``signoff run signoff/htd.toml --record`` and the own
checks did not run on this build, so the figures of the README remain
those of run r12. A ``make signoff`` from an empty folder takes about 90
minutes to the routed database on 12 threads and 75 minutes for each
repair round, so the whole chain, with sign-off, needs about five hours.
