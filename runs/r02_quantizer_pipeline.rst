.. ===========================================================================
.. r02_quantizer_pipeline.rst  placement after the quantizer pipeline
.. ===========================================================================

=========================================
Run r02: placement with the quantizer fix
=========================================

The same flow as r01 ran on commit 19c3e4f, whose inversion unit registers
the quantizer in two stages (``make ci-flow``, 8 threads). Global placement
took 881 s in routability mode and ended with a weighted congestion of 1.20
and 9.1% artificial inflation. Timing is at placement, with placement
parasitics, ideal clocks, scan flip-flops, clock gates, 5% derates and the
250 ps setup uncertainty.

The quantizer paths are gone. What is left fails by at most 0.30 ns, within
the 0.42 ns (5% of the period) that this stage allows.

.. code-block:: text

   WNS (ns)               -0.304
   TNS (ns)               -3.473
   violating ends             23

   unit      failing   < 1 ns  worst_ns      tns_ns  worst endpoint (from)
   ingest          0       97     0.188       0.000  u_ingest.in_ready$_DFF_PN0_/D (in_data[61])
   corr            0      297     0.391       0.000  u_corr.g_lane[3].u_lane.part_low[23]$_DFF_P_/D (u_corr.g_lane[0].u_lane.mul_y[2]$_DFF_P_/Q)
   inv            23      470    -0.304      -3.473  u_inv.best_value[1]$_DFFE_PN0P_/D (u_corr.drain_row[2]$_DFFE_PN0P_/Q)
   library         0       64     0.648       0.000  u_lib.rdata[0]$_DFF_P_/D (u_lib.u_macro/A_DOUT[0])
   score           0       20     0.694       0.000  u_score.g_lane[1].u_lane.twice[5]$_DFF_PN0_/D (u_score.g_lane[0].u_lane.final_filter[1]$_DFF_PN0_/Q)
   egress          0       12     0.895       0.000  u_egress.out_data[6]$_DFFE_PN0P_/D (out_ready)
   mbist           0        1     0.706       0.000  u_mbist.rd_all0_q[3]$_DFF_PN0_/D (u_corr2.rdata[45]$_DFF_P_/Q)

The table gives each mode at both corners, from ``scripts/mode_timing.tcl``
on the placed database (one session a mode and corner). Hold is shown with
ideal clocks and before any repair, so its misses are the macros' input hold
that the clock tree's early macro branch and delay cells are to cover.

===== ====== ============== ============== ============= =============
Mode  Corner Setup WNS (ns) Setup TNS (ns) Hold WNS (ns) Hold TNS (ns)
===== ====== ============== ============== ============= =============
func  slow   −0.304         −3.473         −0.735        −196.019
func  fast   +2.657         0.000          −0.307        −82.199
shift slow   +1.765         0.000          −0.735        −196.019
shift fast   +5.185         0.000          −0.307        −82.199
mbist slow   −0.304         −3.473         −0.735        −196.019
mbist fast   +2.657         0.000          −0.307        −82.199
===== ====== ============== ============== ============= =============

The mbist mode times the same paths as func, because the macros' Liberty
has no condition on their BIST enables.

Two causes remain and are for the next RTL changes. The worst inversion path
runs from the drain's row register in the correlation unit, across the
channel between the bands, through the largest-diagonal compare into
``best_value``, so the drain's fields should be registered on arrival in the
inversion unit. In correlation, flat synthesis merged lane 0's multiplier
operand register with lane 3's, so one register now drives both ends of the
lower band (+0.39 ns here, but a long wire after the tree).

Not run here: clock tree, global and detailed routing, hold repair, scan
stitching, power and IR. The layout picture ``img/r02_placed.png`` comes
from ``scripts/layout_image.tcl``.
