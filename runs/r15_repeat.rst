.. ===========================================================================
.. r15_repeat.rst  second clean rebuild of the release commit
.. ===========================================================================

=================================================
Run r15: second clean rebuild of the release
=================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 72bcb58 (tag
``v1.0``) with an empty build folder, on the machine of run r14, to show
that a clean checkout of the release reaches the same verdict. It did not
reach the same layout: synthesis gave a different netlist.

1 Synthesis is not repeatable
=============================

The flow's inputs were those of run r14, and the canonical RTLIL that
Yosys writes before mapping was byte for byte the same. The mapped netlist
was not::

   r14  1_2_yosys.v  ee240759...  131,728 cell lines
   r15  1_2_yosys.v  3cbb1ff5...  131,696 cell lines

Two more syntheses of the same commit, each in a scratch work folder, gave
one netlist each: the first equal to r15's, the second equal to r14's. The
Yosys logs of both outcomes hold the same commands and statistics up to the
timing lines, and the cell counts differ by type throughout (for example
53,469 against 53,778 ``buf_1``, 5,287 against 5,356 ``a21oi_1``), so the
mapping itself differs. Runs r13 and r14, on two machines, had both given
r14's netlist. The cause was not found. ABC's ``upsize`` and ``dnsize``
in the script carry no time limit by default; nothing else was ruled out.

2 Flow
======

================= ======== ====================================================
Stage             Minutes  Result
================= ======== ====================================================
Synthesis         2        131,696 cell lines (r14: 131,728)
Placement, scan   4
Tree, hot spots   3        0 straps, 0 via stacks, 0 clock buffers
Global route      9        no overflow, 6,539,752 µm of wire (r14: 6,479,546)
Detailed route    17       142,812 router patches (r14: 141,911)
Repair round 1    17       see below
================= ======== ====================================================

The routed database read, on the repair stage's extraction::

   [INFO FLW-0961] slow: setup -0.236 ns, hold -0.107 ns
   [INFO FLW-0961] typ: setup 2.043 ns, hold -0.047 ns
   [INFO FLW-0961] fast: setup 2.719 ns, hold -0.020 ns

against −0.021 ns and −0.035 ns in r14. The worst endpoint is
``u_inv.operand_b[20]``, an FMA operand register, the class of path that
set the slow-corner setup in earlier runs. Round 1 fixed hold (+0.010 ns
at fast) but left setup at −0.230 ns, with TNS −1.370 ns. The resizer's own table
went from −0.236 ns to −0.170 ns at best during the round, on its
estimates.

The second round, aimed 0.20 ns past the limit, ended worse::

   [INFO FLW-0970] 142908 router patch shapes in 6_1_fill.odb
   [INFO FLW-0961] slow: setup -0.288 ns, hold 0.026 ns
   [INFO FLW-0961] typ: setup 1.970 ns, hold 0.016 ns
   [INFO FLW-0961] fast: setup 2.694 ns, hold 0.014 ns
   tns max -2.028

3 Sign-off
==========

``signoff run signoff/htd.toml --record`` within ``make signoff`` gave
SIGNOFF FAIL with 27 checks passed::

   FAIL  rebuilt      1 of 4 items passed
           fail views/htd_slow.lib: 578 entries differ from build/views/htd_slow.lib:
             htd/clk/capacitance (0.1275 against 0.1325), ...
   FAIL  slack        58 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.28832 ns (at least 0),
             u_lib.rdata[16]$_DFF_P_/Q to u_inv.operand_a[17]$_DFFE_PN0P_/D;
             12 of 22038 endpoints miss, by 2.028 ns in all
   SIGNOFF FAIL htd (not signed off): 27 passed; failed: slack, rebuilt; open: goals

The setup miss is the path from the LIB read register to the FMA operand
registers, at the slow corner in func and mbist. Electrical, routing, DRC,
LVS, IR and the rest passed. The committed timing models are those of
r14's database, so the rebuilt check fails on any other layout; the
abstract passed it. The own checks had not finished when the session's
time ran out, and their results were not read.

4 What it means
===============

The release stands on r14's database, and its figures are those of r14.
A clean ``make signoff`` of the tagged commit reaches r14's verdict only
when synthesis gives r14's netlist. With the other netlist, setup at the
slow corner misses by 0.288 ns on the LIB-to-FMA paths, which the repair
on the routed database does not close. Two fixes follow: make synthesis
repeatable, or fail the build at synthesis when it is not, and give the
LIB-to-FMA paths margin before routing, so that either netlist closes.
Neither was made or tried in this run.
