.. ===========================================================================
.. r18_lib_paths.rst  LIB zero flag and ripple chains fixed in the RTL
.. ===========================================================================

==================================================================
Run r18: the LIB zero-flag path fixed at its cause, release 1.3
==================================================================

Release 1.2 closed setup at the slow corner with +0.069 ns, on paths that
all started at the library's zero flag ``u_library.zero_q2`` and ran through
one 3.3 ns chain before they split towards the FMA operand registers
(runs/r16_repeatable_closure.rst, section 6). This record gives the cause,
the RTL changes that followed (design review findings P2 to P4), the clean
rebuilds r18 and r18b, and the figures against release 1.2.

1 The cause
===========

``htd_library`` gated every bit of the LIB read word with the flag
(``inv_rdata = mem_rdata & {64{~zero_q2}}``), ahead of the four lane
converters, the lane select and the source select. One flip-flop therefore
drove 64 gates through its buffer tree, and the whole sample conversion
lay behind it on every LIB-to-operand path. On run r17's placed design
(the layout of release 1.2; own STA at the slow corner with placement
parasitics and ideal clocks) the 20 worst setup paths all started there,
from −0.700 ns (``u_inv.operand_a[19]``) to +0.018 ns.

2 The changes
=============

Each change was judged on a placement of its own (``make place``, three
threads), read with the same STA. A placement of the final RTL on 12
threads, in run r18, gave the same figures as the three-thread one.

======= =================================================== ========== ==========================================
Step    Change                                              Placed WNS Worst path after it
======= =================================================== ========== ==========================================
before  release 1.2                                         −0.700     ``u_library.zero_q2`` to
                                                                       ``u_inv.operand_a[19]``
P2      zero flag sent beside the read word, applied to     −0.604     ``u_lib.rdata[1]`` to
        the selected lane's converted value and sample                 ``u_inv.operand_b[13]``
P3      converter: normalizer of four shift stages in       −0.248     ``u_inv.u_fma.s4_significand[0]`` to
        place of the priority loop                                     ``u_inv.u_fma.result[22]``
P3, P4  converter negation by a kept OR prefix tree;        +0.347     ``u_inv.step[0]`` to
        FMA rounding increment by a kept AND prefix tree               ``u_inv.band_lost[3]``
        (the flow's own placed report read −0.001 ns)
elim.   step 0's threshold test as a zero test              +0.046     ``u_inv.u_fma.s2_product[2]`` to
                                                                       ``u_inv.u_fma.s3_magnitude[70]``
======= =================================================== ========== ==========================================

After P2 the worst path started at the LIB read register and showed two
ripple chains inside the converter: the two's complement negation, whose
OR of the lower bits ran as ten NOR and inverter stages (0.38 to 2.56 ns),
and the leading-one loop, which ran as a priority chain of about 1.5 ns.
The FMA's rounding increment (``s4_significand + round_up``) had the same
shape: 16 NAND and inverter pairs, 0.5 to 3.0 ns. Synthesis maps adders
with a Kogge-Stone carry tree, but ABC's area script then rewrites such
prefix logic into chains, since a chain has the fewest gates. The prefix
trees are therefore written out in the RTL with each level's wires marked
``(* keep *)``, which ABC keeps as cut points; 337 such wires are in the
netlist. The elimination test compared the pivot with a threshold chosen by
``step == 0`` and formed from the pivot by an exponent subtraction; at step
0 that threshold is the pivot scaled by 2⁻²⁰ or zero, which only a zero
pivot reaches, so that step now tests for zero and the compare starts at
the registers.

Function was checked as follows:

============================================== ==============================================
Check                                          Result
============================================== ==============================================
bench (sign-off, locked testbench and model)   13 of 13; ``pixel_cycles`` 482,
                                               ``filter_latency_cycles`` 273,176, before and
                                               after
``make -C tests/conv check``                   all 65,536 samples equal the model's
                                               ``fp_from_int16``; the old converter passed as
                                               well; ``check-wrong`` (bias 141) fails
FMA stage 5 against the previous RTL           Yosys ``equiv_make``, ``equiv_simple -seq 2``,
                                               ``equiv_induct``: 9,686 of 9,686 equivalence
                                               points proven; a planted ``|`` for ``^`` in
                                               ``rounded[0]`` is not proven
elimination test against the previous form     Yosys ``sat -prove`` on a miter of both
                                               expressions: proven for every input; a
                                               planted 30-bit zero test fails
``make -C tests/fma check``                    200,000 directed vectors (46,810 overflowing,
                                               14,717 zero results) equal the model's
                                               ``fp_fma``; ``check-wrong`` fails
coverage, mutants (sign-off)                   97.6% of lines, 95.9% of branches; 26 of 30
                                               (86.7%) and 17 of 20 in control logic
============================================== ==============================================

The proofs of the FMA stage and of the elimination test were run once on
scratch copies of the previous RTL and are not part of the repository.
The mutant check's sample changed with the RTL, and one new survivor is the
FMA's overflow bound (``s4_exp >= 255`` with bit 5 inverted, 223): the
locked bench drives no FMA result above 2⁹⁶. ``tests/fma`` kills that
mutant outside the sign-off, and CI runs it; the sign-off's mutant figure
stays 26 of 30.

3 Run r18
=========

Both runs of this record ran in checkouts of a history in which the RTL
change followed commit 0973ce9 directly; on main the same changes follow
release 1.2's documents, and the files that the flow reads are identical
(03035ec is 8eb9ecf on main, 2caf0bd is bd18bda and 263e91d is 9f813b5). Commit 03035ec was cloned into a fresh checkout with an
empty build folder, and ``make signoff NUM_CORES=12`` ran once, from 13:41 to 15:27 UTC, and
exited with status 2 on the sign-off verdict below; the own checks beside
the sign-off run all passed (power: idle 5.8%, virus 1.154 times
sustained). The stage results were
written at these minutes: synthesis 1, placement 10, clock tree 14, global
route 18, detailed route 34, repair round 1 51, round 2 and GDS 59, views
63.

The tree stage read −0.486 ns before its repair and +0.110 ns after it
(r17: −0.207 ns after), and moved the library gate above three buffers. The
routed database read, and the repair stage kept its first round::

   [INFO FLW-0961] slow: setup 0.222 ns, hold -0.043 ns
   [INFO FLW-0982] 79953 routed nets checked, 12 weak drivers
   [INFO FLW-0961] slow: setup 0.276 ns, hold 0.061 ns
   [INFO FLW-0961] typ: setup 1.916 ns, hold 0.034 ns
   [INFO FLW-0961] fast: setup 2.634 ns, hold 0.018 ns
   [INFO FLW-0989] worst slack 0.018 ns and TNS 0.000 ns after the repair, against -0.043 ns and -0.276 ns before: the repair is kept
   [INFO FLW-0965] round 1: no misses left

Its sign-off run ended::

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/htd_slow.lib: 587 entries differ from build/views/htd_slow.lib: htd/clk/capacitance (0.1187 against 0.1373), ...
   SIGNOFF FAIL htd (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

Every other check passed. The committed models were release 1.2's, of the
previous layout; the abstract was unchanged. The models of this layout were
committed (263e91d) and the design rebuilt from empty as run r18b.

4 The 20 worst setup paths
==========================

The tables group the 20 worst endpoints at the slow corner by the start
point's cause, on run r18's placed design (placement parasitics, ideal
clocks) and on its final database (extracted parasitics, capacitance
×1.12, propagated clocks; own STA, which read the same +0.276 ns as
sign-off).

Placed (worst +0.046 ns, 20th +0.487 ns):

=========================================== ===== =================================
Start points                                Paths Cause
=========================================== ===== =================================
``u_inv.u_fma.s2_product[2]``,              12    FMA stage 3: 76-bit add and two
``s2_c_window[2]``                                subtracts, the borrow selecting
                                                  among them (+0.046 to +0.449)
``u_inv.operand_a[1]``, ``operand_b[11]``   6     FMA stage 1 partial products
``u_ingest.reg_rd_addr[4]``                 2     register read decode into the
                                                  error counter
=========================================== ===== =================================

Final (worst +0.276 ns, 20th +0.643 ns; routed before the repair: worst
+0.222 ns, ``u_inv2.rdata[23]`` to ``u_inv.u_quant.halves_q[4]``):

=========================================== ===== =================================
Start points                                Paths Cause
=========================================== ===== =================================
``u_inv.u_fma.s2_c_window[17]``, ``[25]``,  7     FMA stage 3 add and subtracts
``s2_product[1]``
``u_score.coef_ready``, ``u_inv.outer[2]``  3     INV address generation
``out_ready`` (input port)                  4     egress skid buffer, inside the
                                                  port budget
``u_inv.op[19]``                            2     operand stage's source select
``u_inv.operand_a[0]``                      2     FMA stage 1 partial products
``u_lib.rdata[9]``                          1     LIB read to operand, +0.534 ns
``u_inv.u_fma.s3_magnitude[63]``            1     FMA stage 4 sticky bit
=========================================== ===== =================================

No path of the routed or final design lies within 0.15 ns of the limit.
On the placed design the FMA stage-3 paths did (+0.046 to +0.186 ns); after
the tree and repair they read +0.510 ns routed and +0.437 ns final, and
were not changed. That stage is the next candidate for a kept prefix tree if
the margin is needed.

5 Repair settings
=================

The weak-driver step's slew target was lowered from 0.6 to 0.4 ns in run
r16 for two drivers on the zero-flag paths, which no longer exist. In this
run the step took 12 drivers, all on paths within 0.3 ns of the limit. Five
of them had a routed slew between 0.4 and 0.6 ns, so only the lower target
took them (``_157629_`` 0.55 ns, ``_179820_`` 0.41 ns, ``_179860_``
0.48 ns, ``place32322`` 0.59 ns, ``_179698_`` 0.50 ns), and they lay on
paths at 0.22 to 0.29 ns of slack, the routed design's worst (0.222 and
0.254 ns). These are the paths nearest the 0.15 ns target, so the 0.4 ns
target is kept for them. No other repair setting was tuned for the zero
flag.

6 Run r18b
==========

Commit 263e91d of the same checkout history (r18's design files with its
models and recorded figures) was cloned into a fresh checkout with an empty
build folder, and ``make signoff NUM_CORES=12`` ran once, from 15:12 to
17:05 UTC, with nothing done by hand; it exited with status 0. It took 13
minutes longer than r18, since the kit's extra DRC rules on release 1.2's
GDS ran beside it (run r17's record, section 6). Peak memory of the command
was 12.8 GB.

Every stage repeated r18: the routed database, the final database and the
final DEF are byte for byte r18's, and of the sign-off's 121 figures only
the RTL simulation's run time differs. The sign-off run ended::

   PASS  drc          3 of 3 items passed, 1428 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS htd: 30 passed; not applicable: frozen, levels, faults, record

with ``rebuilt`` 4 of 4 and ``runs/signoff.csv`` rewritten unchanged. The
own checks passed: floorplan 52.6%, SCAN PASS (8 chains of 1,235 to 1,236
flip-flops), MBIST PASS (5 runs), RESET PASS (``in_ready`` at edge 516),
POWER PASS (idle 5.8%, virus 1.154 times sustained), IR map (VDD 6.90 mV,
VSS 6.36 mV, 0 hot-spot regions) and all 13 views.

``signoff run signoff/htd.toml --release -j 12`` ran next in r18b's
checkout on the same database, from 17:05 to 17:28 UTC. No other main
sign-off run was active, but the last two parts of the extra-rule DRC on
release 1.2's GDS (a ``--only drc`` run of its own configuration) were still
running beside it. It ended::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS htd: 31 passed; not applicable: frozen, levels, faults

The layout picture ``runs/img/r18_routed.png`` and the IR map
``runs/img/r18_ir.png`` are of this database (drawn from r18's identical
one). The supply pin currents of the integration notes were computed by
``scripts/grid_budget.py`` from r18's sign-off IR network, which is the
same layout.

7 Against release 1.2
=====================

The table compares the sign-off runs of release 1.2 (r17) and release 1.3
(r18b).

=========================================== ================== ==================
Figure                                      Release 1.2 (r17)  Release 1.3
=========================================== ================== ==================
Setup, func and mbist, slow / typ / fast    +0.069 / +2.106 /  +0.276 / +1.885 /
(ns)                                        +2.755             +2.612
Setup, shift, slow (ns)                     +6.995             +4.950
Worst setup path at slow                    ``zero_q2`` to     ``coef_ready`` to
                                            ``operand_a[19]``  ``inv_addr[27]``
TNS, every mode and corner                  0                  0
Hold, slow / typ / fast (ns)                +0.047 / +0.023 /  +0.061 / +0.034 /
                                            +0.013             +0.018
Output setup / hold (ns)                    +2.739 / +0.236    +2.473 / +0.215
Logic cells (synthesis) / placed cells      63,460 / 83,971    63,335 / 83,158
Utilization (routed)                        52.8%              52.6%
Power, virus window (typical)               174.6 mW           176.9 mW
IR drop VDD / VSS                           6.72 / 6.09 mV     6.90 / 6.36 mV
Idle / virus against sustained              6.0% / 1.158       5.8% / 1.154
Mutants (all / control)                     27 of 30 / 17 of   26 of 30 / 17 of
                                            20                 20
Coverage (lines / branches)                 97.6% / 95.9%      97.6% / 95.9%
``pixel_cycles`` / ``filter_latency``       482 / 273,176      482 / 273,176
Die                                         3,016.32 ×         unchanged
                                            2,010.96 µm
=========================================== ================== ==================

8 What was not run
==================

The kit's extra DRC rules were run on release 1.2's GDS only (run r17's
record, section 6), not on this layout. Density rules, dynamic IR drop and
current density were not run.
