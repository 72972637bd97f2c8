.. ===========================================================================
.. r01_first_placement.rst  first placement of the full RTL
.. ===========================================================================

==================================
Run r01: first placement, full RTL
==================================

The first synthesis of every unit at full size went through floorplan, scan
replacement, power grid and global placement with ``make ci-flow`` (8 threads,
21 min) at commit 1e881ed, before the quantizer pipeline. The placed design
was timed at the slow corner (1.08 V, 125 C) with placement parasitics, ideal
clocks, 250 ps setup uncertainty and 5% derates.

Every failing endpoint was in the inversion unit, and all of them started at
the quantizer's input. The report by unit read as below.

.. code-block:: text

   WNS (ns)               -1.723
   TNS (ns)             -107.098
   violating ends            156

   unit         ends  worst_ns      tns_ns  worst endpoint (from)
   inv           156    -1.723    -107.098  u_inv.coef_queue[66]$_DFF_PN0_/D (u_inv.coef_entry[22]$_DFF_PN0_/Q)

The worst path crossed 41 logic levels (the quantizer's exponent selection,
barrel shift, rounding increment and sign, then the coefficient entry
multiplexer) and arrived at 9.44 ns against 7.72 ns required. The next
worst units had positive slack: correlation +0.40 ns, ingest +0.22 ns, MBIST
+0.47 ns, scoring +0.69 ns.

The fix registers the selected exponent ahead of the quantizer, splits the
quantizer into two stages (shift, then round and sign), and deepens the
coefficient queue from four to six entries so that one coefficient still
leaves each cycle. Run r02 measures it.

The first synthesis also set the size. The flat netlist has 61,221 cells and
9,568 flip-flops against the 31,000 cells planned, and the specification's
unit table and outline were corrected from it (core 2,819.88 × 1,859.76 µm,
54.6% utilization at placement). Global placement reported 20% of its tiles
overflowed and did not reach its routability target. Global routing was not
run, so the channels through R2 and R3 are not yet judged.
