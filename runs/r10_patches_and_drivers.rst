.. ===========================================================================
.. r10_patches_and_drivers.rst  third repair round on run r09's database
.. ===========================================================================

=====================================================================
Run r10: router patches kept, electrical misses repaired at the pin
=====================================================================

Run r09's final database (RTL of commit d931a49) went through one more
round of the repair stage (``flow/eco.tcl``, 7 threads, setup margin
0.25 ns) in a scratch folder, as a trial of two fixes: the database is
written before the last extraction, and slew and capacitance misses are
read from the timer on extracted parasitics and buffered at their cause.
The flow's final report and GDS then ran on the result, and
``signoff run --only routing,drc,electrical,antenna`` judged it. Timing
was not signed off in this run; the figures below are the stage's own,
from its extraction read with sign-off's corner scaling, which matched
sign-off's figures to the picosecond in r09.

1 Router patches
================

``signoff help layout`` (section routing) says that extraction drops the
detailed router's patch shapes. The stage wrote its database after its
last extraction, so r09's layout held none of the 142,640 patches of r08's
routed database, and the routing check read Min Area markers throughout.
The stage now writes the database and its SDC first and extracts after.
The stage logs the patch count of each database it reads and writes::

   [INFO FLW-0977] 0 router patch shapes in 6_0_eco2.odb
   [INFO FLW-0970] 142496 router patch shapes in 6_1_fill.odb

The table compares the layout checks before and after.

================== ============================== ===========================
Check              r09                            r10
================== ============================== ===========================
Patch shapes       0 (r08: 142,640)               142,496
routing, rules     16,994 Min Area on Metal2,     0 markers
                   1,856 on Metal3, 625 on
                   Metal4, 3 Metal2 spacing
drc (kit deck)     8 M2.a, 10 M2.b near           0 markers
                   y = 1,195 µm
antenna            pass                           pass
================== ============================== ===========================

The 18 Metal2 markers lay along the pin edge of the middle macro row
(u_inv3, u_pivot and u_lib end at y = 1,195.38 µm). They went with the
patches, so they were the router's patch shapes at macro pins, and no
further cause was looked for. The routing and drc checks failed only on
their pending rows, under which nothing failed any more; both rows are
removed.

2 Electrical misses
===================

``repair_design`` judges every net on its own wire estimate, so it left
the misses that the extraction showed. The round read ten misses from the
timer and placed 13 buffers::

   [INFO FLW-0973] u_inv3.u_macro/A_BIST_ADDR[5]: slew 0.80 ns against 0.60, buffered beside its cell
   [INFO FLW-0975] u_inv.coef_data[1]$_DFF_PN0_/Q: cap 0.33 against 0.30, loads split into 3 buffered groups
   [INFO FLW-0975] u_inv2.u_macro/A_DOUT[3]: cap 0.08 against 0.06, one buffer beside the macro pin
   [INFO FLW-0976] 10 slew and capacitance misses on extracted parasitics, 13 buffers

The table gives sign-off's electrical items.

======================================= ========================= ==========================
Item                                    r09                       r10
======================================= ========================= ==========================
Slew, slow                              4 SRAM BIST address pins, none
                                        worst 0.803 ns (0.595)
Capacitance, slow                       6 pins, worst 326 fF      place31464/X, 305.5 fF
                                        (300)                     (300)
Capacitance, typical                    2 SRAM outputs, worst     none
                                        69 fF (64)
======================================= ========================= ==========================

place31464/X was over its limit at the start of r09's second round too,
was repaired there on its estimate, and came back over it once routed
afresh. The round reads only the pins that are over a limit, so one that
lies just under it can pass the limit again after the next detailed route.

3 Setup lost on long nets
=========================

The round started at −0.046 ns and its setup repair reached +0.032 ns on
its estimates, but the routed result read −0.299 ns (TNS −1.457 ns), at
u_regs.entry_data[96], [64], [32] and [0] and at FMA stage 4::

   Startpoint: u_ingest.reg_rd_addr[6]$_DFFE_PN0P_
   Endpoint: u_regs.entry_data[96]$_DFFE_PN0P_
        6    0.277    1.743    1.450    6.865 ^ place25205/X (sg13g2_buf_1)
        1    0.238    1.421    1.767    8.632 v _197854_/Y (sg13g2_nand2_2)
        1    0.070    0.725    1.120    9.752 ^ _197861_/Y (sg13g2_nand4_1)
                                         -0.299   slack (VIOLATED)

The same path read −0.022 ns in r09 with 255 fF on the buf_1, so the fresh
detailed route made its nets a little longer. A buf_1 driving 277 fF and a
nand2_2 driving 238 fF are legal (the slew limit is 2.5 ns), so only the
setup repair could change them, and that repair re-estimates every net
that it touches, at a third of its routed capacitance here. The stage now
strengthens, before the setup repair, each driver of a routed net whose
extracted slew is over 0.6 ns on a path within 0.3 ns of the limit: the
strongest drive of its function, or a buf_8 beside it. In a trial session
on r10's database it changed 22 drivers and took the worst slack from
−0.299 to −0.033 ns before the setup repair, and the setup repair then
read +0.084 ns. No route followed that trial.

4 Not run or not kept
=====================

The trial also removed chains of rebuffer cells that earlier repairs left
(14 buf_1 in a row on a worst path of the clean rebuild's global route),
but with the incremental global route open ``remove_buffers`` stops with
GRT-0703, so that step is not in the stage. The round's final report ran,
but the script then stopped on a line of itself that had changed on disk
while it ran, so the flow's GDS step was started by hand on the written
database. Slack, hold, LVS, power and IR were not signed off on this run.
Its database came from r09's RTL, which the coefficient-queue change of
commit c04947a has since left.
