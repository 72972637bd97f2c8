.. ===========================================================================
.. r04_drain_register.rst  placement with the drain registered
.. ===========================================================================

======================================
Run r04: placement, drain registered
======================================

``make ci-flow`` ran on commit 52ec981 in a clean clone (8 threads, CI's own
run), with the drain fields registered on arrival in the inversion unit and
each correlation lane loading its own multiplier operand. Global placement
took 666 s. The flat netlist has 62,988 cells and 10,065 flip-flops, up from
61,221 and 9,568, because each INV bank now has its own write data and the
lanes keep four operand copies.

The drain paths are gone from the report, and the correlation lanes no longer
share a register. The worst paths are now the FMA's first stage, the three
24 × 8 partial products from the operand registers, which r02 placed closer
together and r03 also showed after global routing.

.. code-block:: text

   WNS (ns)               -0.523
   TNS (ns)               -6.471
   violating ends             25

   unit      failing   < 1 ns  worst_ns      tns_ns  worst endpoint (from)
   ingest          0       10     0.759       0.000  u_ingest.reg_rd_addr[4]$_DFFE_PN0P_/D (in_data[55])
   corr            0      314     0.352       0.000  u_corr.g_lane[1].u_lane.mem_addr[2]$_DFFE_PN0P_/D (u_corr.slot[1]$_DFFE_PN0P_/Q)
   inv            25      458    -0.523      -6.471  u_inv.u_fma.s1_product_2[29]$_DFF_PN0_/D (u_inv.operand_b[26]$_DFFE_PN0P_/Q)
   library         0       64     0.702       0.000  u_lib.rdata[0]$_DFF_P_/D (u_lib.u_macro/A_DOUT[0])
   score           0       10     0.692       0.000  u_score.g_lane[0].u_lane.product_low[24]$_DFF_PN0_/D (u_score.delay_sample[2]$_DFF_PN0_/Q)

The worst path arrives at 8.25 ns against 7.73 ns required. The table gives
each mode from ``scripts/mode_timing.tcl`` (ideal clocks, hold before any
repair).

====== ====== ============== ============== ============= =============
Mode   Corner Setup WNS (ns) Setup TNS (ns) Hold WNS (ns) Hold TNS (ns)
====== ====== ============== ============== ============= =============
func   slow   −0.523         −6.471         −0.737        −276.417
func   fast   +2.735         0.000          −0.308        −113.973
shift  slow   +1.797         0.000          −0.737        −276.417
shift  fast   +5.350         0.000          −0.308        −113.973
mbist  slow   −0.523         −6.471         −0.737        −276.417
mbist  fast   +2.735         0.000          −0.308        −113.973
====== ====== ============== ============== ============= =============

This misses the placement goal of −0.42 ns by 0.10 ns, where r02 met it at
−0.304 ns on the earlier RTL. The fix is in the FMA's first stage: either a
fourth partial-product group, so that each stays below about 6 ns, or a
register of the operands placed beside the multiplier. Both change the FMA's
latency or its operand timing, which the inversion sequencer's fixed schedule
depends on, so the change was left for the next RTL step rather than made
without a full rerun of the unit bench. Not run here: clock tree and routing
on this RTL. The picture of this placement is ``img/r04_placed.png``.
