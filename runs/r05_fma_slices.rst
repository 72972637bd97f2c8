.. ===========================================================================
.. r05_fma_slices.rst  FMA first stage in four slices, not kept
.. ===========================================================================

===========================================
Run r05: FMA first stage in four slices
===========================================

Run r04's worst paths were the FMA's first stage, three 24 × 8 partial
products registered from the operand registers. This trial split the stage
into four 24 × 6 products, with the same latency, and ran ``make ci-flow`` on
the working tree (commit 299d9f5 plus that change). The FMA stayed bit-exact
(210,000 vectors against the exact reference, and every bench run passed).

The change did not help, and it was not kept.

.. code-block:: text

   WNS (ns)               -0.519
   TNS (ns)              -13.418
   violating ends             79

   unit      failing   < 1 ns  worst_ns      tns_ns  worst endpoint (from)
   ingest         27      145    -0.519      -6.119  u_ingest.reg_wr_data[9]$_DFFE_PN0P_/D (in_valid)
   corr           10      298    -0.345      -2.518  u_corr.magnitude[41]$_DFF_P_/D (u_corr.capture[1]$_DFF_P_/Q)
   inv            42      657    -0.506      -4.781  u_inv.u_fma.s1_product_1[29]$_DFF_PN0_/D (u_inv.operand_b[24]$_DFFE_PN0P_/Q)

The FMA path still missed by 0.51 ns with a shallower multiplier, so its
delay is in the operand registers' fanout and their distance from the
multiplier, not in the depth of the partial products. The placement also
moved, and ingest and the correlation drain's conversion now failed where
r04 had them at +0.76 ns and +0.35 ns, which shows how much of the last half
nanosecond is placement variation at this stage. The next step is to
duplicate the operand registers per partial product and let them be placed
beside the multiplier, and to judge the result after the tree and global
routing with repair, where r03 reached −0.091 ns.
