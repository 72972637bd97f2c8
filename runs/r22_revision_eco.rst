.. ===========================================================================
.. r22_revision_eco.rst  metal-only revision change on the routed database
.. ===========================================================================

=================================================================
Run r22: a metal-only revision change on release 1.5's layout
=================================================================

Release 1.5 puts revision cells into the base layers so that a later
revision costs metal alone (specification, section 8.8). Run r22 tries
such a change on the final routed database of run r21b, the layout of
release 1.5: revision 0x01 becomes 0x02, which moves bit 0's net from its
tie-high to its tie-low cell and bit 1's net the other way. It is a trial
in a folder of its own (``build/revision_eco``); the release and its
database are unchanged.

1 Commands
==========

``make revision-eco NUM_CORES=4`` (``REVISION`` 02, its default), from the
working tree on commit 3ac98a0 with the files that are committed with this
record, in the build folder of run r21b, with the flow's stages up to
date, 14:56 to
15:51 UTC (the checks ran as ``make revision-eco-checks`` from 15:16; the
planted case of the comparison was added afterwards as ``make
revision-eco-compare`` and run on the same result). The target runs:

- ``flow/revision_eco.tcl`` on a copy of r21b's ``6_1_fill.odb``:
  incremental global routing, the two nets moved between the cells of
  their pairs with dont_touch cleared around the edit, their wires
  destroyed, then ``detailed_route``, the sequence that the sign-off
  command's help on closing gives for a metal-only ECO; then the flow's
  final report and GDS;
- ``scripts/compare_metal_eco.py`` on the released and the changed DEF;
- ``signoff run signoff/htd.toml --only
  routing,antenna,drc,lvs,parasitics,slack,electrical -D
  results=build/revision_eco/results/ihp-sg13g2/htd/base``;
- the reset bench (``tests/reset``) on the changed netlist, expecting
  revision 02, and again expecting 01, where it must reject both the
  IDCODE and the ID register.

Sign-off's RTL, equivalence, bench and gate-simulation checks were not run,
since the RTL keeps revision 0x01.

2 The edit and the router
=========================

The stage log reads::

   [INFO FLW-1026] revision 0x01 in 6_0_routed, 0x02 wanted
   [INFO FLW-1027] bit 0: u_rev.u_bit0.q moved from u_rev.u_bit0.tie_hi to u_rev.u_bit0.tie_lo
   [INFO FLW-1027] bit 1: u_rev.u_bit1.q moved from u_rev.u_bit1.tie_lo to u_rev.u_bit1.tie_hi
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1030] revision 0x02 set on 2 nets: u_rev.u_bit0.q, u_rev.u_bit1.q

Detailed routing took 5 min 56 s on 4 threads (102 violations after its
first pass, 0 after the fourth) at a peak of 5.5 GB. The stage with the
final report and GDS took 17 minutes.

The comparison of the DEFs::

   components   775734 before, 775734 after, 0 added, 0 removed, 0 changed
   pins         129 before, 129 after, 0 added, 0 removed, 0 changed
   specialnets  2 before, 2 after, 0 added, 0 removed, 0 changed
   nets         83013, 2 reconnected: u_rev.u_bit0.q, u_rev.u_bit1.q
   rerouted     62 nets, shapes removed or added against the net's shapes before:
   changed shapes by layer: Metal2 357, Metal3 113, Metal4 15, Via1 315, Via2 244, Via3 24

No cell, pin or supply shape moved, and only the two bits' nets changed
their connections. But the router did not route those two nets alone: it
also routed again all 58 nets that carry the clock tree's non-default
rule (the ports ``clk`` and ``jtag_tck``, the gated clocks, the trunk nets
``clknet_0_*`` to ``clknet_2_*`` and the root's ``delaynet_*_clk``), and
two other signal nets, ``_114007_`` and ``net4321``. As the sign-off
command's help on closing notes, the router moves neighbours and the clock
trunks on an ECO, and neither the FIXED wire type nor dont_touch keeps
them. The changed shapes lie on Metal2 to Metal4 and Via1 to Via3, and
each moved Via1 moves its Metal1 enclosure too; Metal5 and Via4 are
unchanged. So this change needs new masks for Metal1 to Metal4 and Via1
to Via3, not just for the shapes of two nets.

3 Checks of the result
======================

Sign-off on the changed layout (``--only``, 4 threads, 34 minutes)::

   PASS  antenna      1 of 1 items passed, 181 s
   PASS  electrical   28 of 28 items passed, 560 s
   PASS  parasitics   3 of 3 items passed, 563 s
   PASS  slack        60 of 60 items passed, 641 s
   PASS  lvs          13 of 13 items passed, 1474 s
   PASS  routing      6 of 6 items passed, 1547 s
   PASS  drc          3 of 3 items passed, 2037 s
   SIGNOFF PARTIAL htd (not signed off): 7 passed; not run: lock, design, ...

The worst slack by corner in func mode, from sign-off's timing tables
of r21b and of this run:

========= ========================== ==========================
Corner    Setup (ns), r21b → r22     Hold (ns), r21b → r22
========= ========================== ==========================
Slow      +0.2939 → +0.2932          +0.0491 → +0.0494
Typical   +2.1085 → +2.1054          +0.0395 → +0.0397
Fast      +2.7603 → +2.7594          +0.0318 → +0.0318
========= ========================== ==========================

The reset bench on the changed netlist::

   power-on: in_ready high at edge 516 after release, TAP IR 0101 IDCODE 24854001, ID register against 48544402
   RESET PASS  1095 cycles checked, 0 unknown, in_ready at edges 516 and 516, 6 replies

and, expecting the released revision 01, it rejects both reads::

   ERROR 4600.000 ns  IDCODE wrong
   ERROR 4675.000 ns  reply tag 01: data 48544402, expected 48544401
   ERROR 9350.000 ns  reply tag 32: data 48544402, expected 48544401
   RESET REVISION REJECTED  RESET FAIL  0 of 1095 cycles with an unknown control output, 3 other failures

The comparison's planted case, bit 0's tie-high cell moved in a copy of
the changed DEF, fails as it must (``FAIL: COMPONENTS: 1 changed, first
u_rev.u_bit0.tie_hi``). ``runs/img/r22_revision_bits.png`` (``make
revision-image``) shows bits 0 and 1 before (left) and after (right): the
revision cells in yellow (bit 0's pair below, bit 1's beside bit 2's
above it), bit 0's net in cyan and bit 1's in magenta, each now on the
other cell of its pair; other nets are hidden.

4 What it shows
===============

- The revision cells serve as designed: two bits changed by routing alone,
  with no cell added, moved or resized, and the changed netlist reads the
  new revision through both the register read and the IDCODE shift.
- With the flow's detailed router, the change is not confined to the two
  nets: the clock trunks are routed again. Timing moved by at most 3 ps.
  A change that must keep every other wire, and so fewer masks, needs the
  changed nets routed alone and spliced into the DEF (the help's method,
  with the held nets made special); that was not tried.
- No spare cell was taken into use in this run.
