.. ===========================================================================
.. r14_clean_signoff.rst  clean rebuild through sign-off
.. ===========================================================================

=====================================================
Run r14: clean rebuild through sign-off
=====================================================

``make signoff NUM_CORES=12`` from an empty build folder on a new machine,
at commit 413be58 (the flow of commit c3a9234; 413be58 only makes the
hand-off views a prerequisite of the sign-off run). The whole chain ran
from synthesis through both repair rounds, the flow's final report and GDS,
the hand-off views, ``signoff run signoff/htd.toml --record`` and the
project's own checks, with nothing done by hand. Started 17:58, sign-off
verdict at 19:47, own checks done at about 20:00 (UTC, 2026-12-22).

1 Flow on 12 threads
====================

================= ======== ====================================================
Stage             Minutes  Result
================= ======== ====================================================
Synthesis         2        as r11 and r13
Floorplan         1        die 3,016.32 × 2,010.96 µm, as r09 to r13
Placement         3
Scan, checks      1        8 chains
Tree              2
Hot-spot stage    1        0 straps, 0 via stacks, 0 clock buffers (no region)
Global route      6        no overflow
Detailed route    17       with fill; 0 violations
Repair round 1    21       as r13's round 1, figure for figure
Repair round 2    19       see section 2
Report, GDS       5
Views             2        abstract, three timing models, netlists, SPEF, SDC
Sign-off          30       on 12 threads, beside the own checks
================= ======== ====================================================

Stages ran about three times faster than on r13's machine; the results
are the same. The routed database and the first repair round repeat run r13 line
for line (141,911 router patches in, 142,032 out; the same 13 drivers near
their capacitance limit and 6 SRAM outputs buffered; setup −0.027 ns and
fast hold +0.001 ns after the round on the stage's extraction), so the flow
repeats across machines at 12 threads.

2 Repair round 2
================

The second round, aimed 0.20 ns past the setup limit, read round 1's
database and repaired::

   [INFO FLW-0961] slow: setup -0.027 ns, hold 0.054 ns
   [INFO FLW-0980] place27836: sg13g2_buf_1 to sg13g2_buf_8 (slew 0.76 ns, slack 0.182 ns)
   [INFO FLW-0980] place30206: sg13g2_buf_2 to sg13g2_buf_8 (slew 0.60 ns, slack -0.027 ns)
   [INFO FLW-0988] 77687 driver pins read, 3 within 10% of their capacitance limit
   [INFO FLW-0976] 3 slew and capacitance misses on extracted parasitics, 6 buffers
   [INFO FLW-0984] u_corr2.u_macro/A_DOUT[11]: 51.4 fF against 64.0 fF, one buffer beside the pin
   [INFO RSZ-0040] Inserted 19 buffers.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0966] round 1: 50 cells new, resized or moved; 82767 nets to route again
   [INFO FLW-0970] 141874 router patch shapes in 6_1_fill.odb
   [INFO FLW-0961] slow: setup 0.154 ns, hold 0.062 ns
   [INFO FLW-0961] typ: setup 2.109 ns, hold 0.068 ns
   [INFO FLW-0961] fast: setup 2.789 ns, hold 0.043 ns

The stage's last report lists one fanout miss, ``place31159/X`` with nine
loads against eight. Two of the nine are antenna diodes, which sign-off
does not count as fanout: it reads seven (section 3).

3 Sign-off
==========

``signoff run signoff/htd.toml --record`` (signoff 1.6d) gave SIGNOFF FAIL
with 27 checks passed, for one reason: the pending row
``htd:electrical:*`` had nothing left to fail under it, and sign-off asks
for such a row to be removed::

   FAIL  electrical   28 of 29 items passed, 541 s
           fail pending/*: nothing fails under the pending row htd:electrical:*: remove the row
   OPEN  goals        4 of 5 items passed, 0 s
           error die_aspect: this run measured no figure width_um; ...
   SIGNOFF FAIL htd (not signed off): 27 passed; failed: electrical; open: goals;
     not applicable: frozen, rebuilt, levels, faults, record

So every electrical item passed: the capacitance miss of run r12 is
closed, with the worst SRAM output now 50.99 fF against 64 fF at the slow
corner. The row was removed in commit 23958f7. The one other item open is
the locked goal ``die_aspect``, which names figures that sign-off does not
measure (``signoff/pending``); the die's aspect is 1.500.

================ ======== ==========================================================
Check            Verdict  Figure or cause
================ ======== ==========================================================
slack            pass     60 of 60; table below
electrical       fail     only the stale pending row; every slew, capacitance and
                          fanout item passed. Worst at slow: slew
                          ``u_lib.u_macro/A_DIN[40]`` 0.586 ns against 0.595 ns,
                          capacitance ``u_stage.u_macro/B_DOUT[6]`` 50.99 fF against
                          64 fF, fanout ``place31159/X`` 7 against 8
routing          pass     0 violations, opens or shorts on 82,809 signal nets
drc              pass     kit deck clean (590 rules; extra rules not run, density
                          not checked)
lvs              pass     13 of 13 items
ir               pass     VDD 6.61 mV (0.551%) at (777.8, 798.1) µm, VSS 6.14 mV
                          (0.512%) at (744.2, 793.4) µm; limit 1.6%
power            pass     174.3 mW in the virus window (typical corner), 100% of
                          272,814 pins annotated
mutants          pass     27 of 30 (90%) over all modules, 17 of 20 in control logic
coverage         pass     97.6% of lines, 95.9% of branches
bench            pass     13 of 13; ``pixel_cycles`` 482, ``filter_latency_cycles``
                          273,176
goals            open     ``die_aspect`` errors (pending); die area 6,065,700 µm²
                          within its goal
others           pass     lock, design, size, structure, rtl, equiv, crossings,
                          gatesim, placement, macros, grid, antenna, corners,
                          parasitics, clocks, sdc, constrained, exceptions
================ ======== ==========================================================

Worst slack by mode and corner (ns), with the worst path's ends, from the
sign-off report:

====== ====== ======== ===================================================== ========
Mode   Corner Setup    Worst setup path                                      Hold
====== ====== ======== ===================================================== ========
func   slow   +0.154   ``u_inv.op[15]`` to ``u_inv.operand_a[14]``           +0.062
func   typ    +2.007   ``in_data[58]`` to ``u_ingest.reg_rd_tag[4]``         +0.068
func   fast   +2.718   ``out_ready`` to ``u_egress.out_data[27]``            +0.043
mbist  slow   +0.154   as func                                               +0.062
mbist  typ    +2.007   as func                                               +0.068
mbist  fast   +2.718   as func                                               +0.043
shift  slow   +7.126   ``u_mbist.first_addr[2]`` to ``u_tap.dr_q[23]``       +0.062
shift  typ    +7.587   as shift slow                                         +0.068
shift  fast   +7.859   as shift slow                                         +0.043
====== ====== ======== ===================================================== ========

TNS is 0 in every mode and corner. The worst hold paths end at SRAM data
inputs: ``u_corr2.u_macro/A_DIN[16]`` at slow and typical,
``u_inv0.u_macro/A_DIN[17]`` at fast. Output setup is +2.434 ns at
``in_ready`` (slow), output hold +0.196 ns at ``out_data[4]`` (fast). Run r12's
record gives +2.617 ns for shift setup at slow; why this run reads more
was not looked into.

4 Own checks on the final netlist and layout
============================================

===================== =========================================================
Check                 Result
===================== =========================================================
Floorplan             utilization 52.5% (cells 1,349,915 µm², macros
                      1,678,915 µm², core 5,765,307 µm²); 127 signal pins;
                      9,953 scan flops; targets met
Scan                  SCAN PASS: 8 chains of 1,235 to 1,237 flops, 2 captures
MBIST                 MBIST PASS: 5 runs, 15 macros clean; compare inversion
                      fails all 15; stuck-at-0 in ``u_stage`` word 77 bit 5 and
                      stuck-at-1 in ``u_coef2`` word 333 bit 11 reported with
                      macro and address
Reset (Icarus)        RESET PASS: 1,095 cycles, 0 unknown, ``in_ready`` at edge
                      516 after both releases
Power                 idle 6.896 mW, sustained 151.37 mW, virus 175.69 mW (std
                      cells 6.892, 113.889, 131.767 mW): idle 6.1%, virus 1.157
                      times sustained
IR map                ``runs/img/r14_ir.png``: VDD 6.61 mV at (783.4, 797.6) µm,
                      VSS 6.14 mV at (738.7, 793.8) µm, 0 hot-spot regions over
                      19.2 mV
Views                 ``make check-views``: all 13 views load and match the 129
                      ports; ``make check-views-fault`` fails on the abstract
                      without ``in_valid``
===================== =========================================================

The sign-off run placed 82,822 cells (the flow's count, fillers aside).
``make signoff`` ended with status 2, since the sign-off run failed on the
stale pending row; its recipe had been read before the views check was
added to it, so ``make check-views`` was run by itself on the same views
(commit 5c3cdfc rebuilt the abstract with its new TopMetal obstructions;
the timing models were byte-for-byte the same).

5 After the run
===============

Commit 23958f7 removed the electrical pending row, committed the abstract
and the three timing models under ``views/`` with ``[[rebuilt]]`` entries,
and recorded this run's figures in ``runs/signoff.csv``. Two sign-off runs
followed on that commit and the same database, each in a folder of its
own:

================================ ===================================================
Run                              Verdict
================================ ===================================================
``signoff run`` (7 threads)      SIGNOFF OPEN: 30 passed, goals open (``die_aspect``
                                 only); rebuilt 4 of 4, electrical 28 of 28, record
                                 23 of 23
``signoff run --release``        killed by the kernel's out-of-memory handler after
(7 threads, beside the first and 1,002 s (exit 137), with the plain run and a CI
a CI trial)                      trial running at once on 47 GB; no verdict
``signoff run --release``        SIGNOFF FAIL: 30 passed, failed goals. A release
(12 threads, alone)              allows no open item, so the pending ``die_aspect``
                                 is an error there; the kit's extra DRC rules are
                                 left out of a release of over 10,000 cells
================================ ===================================================

The release run's checks gave the same figures as the plain run. Two full
sign-off runs do not fit in this machine's memory side by side.

The layout picture is ``runs/img/r14_routed.png``.
