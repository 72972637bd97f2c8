.. ===========================================================================
.. r17_release_signoff.rst  uninterrupted clean sign-off of release 1.2
.. ===========================================================================

======================================================
Run r17: one uninterrupted clean sign-off, release 1.2
======================================================

Run r16's stages from the repair stage on ran in a second checkout on a
copy of the build folder. This run rebuilt the same design in one command
from an empty folder, with the corrected locked goal ``die_aspect``
(``die_width_um / die_height_um``) and an empty pending list.

1 The run
=========

Commit 0973ce9 (the locked limits copied in, the pending row removed; RTL,
constraints and flow as in release 1.1) was cloned into a fresh checkout
whose ``build`` linked to an empty folder, and ``make signoff
NUM_CORES=12`` ran there once, from 12:36 to 14:16 UTC, with nothing done
by hand. It exited with status 0. The table gives the minutes at which
each stage's result was written, counted from the start.

============================== ======= =====================================
Stage                          Minute  Note
============================== ======= =====================================
synthesis                      1       one netlist, as r16 (section 2)
floorplan, placement, scan     7       global placement 4.4 min
clock tree                     14
global route                   23
detailed route                 36      13.0 min (``5_2_route``)
repair round 1                 51      kept (FLW-0989)
repair round 2, report, GDS    60      round 2 found no miss
views                          64
sign-off run (``--record``)    85      21 min, drc the longest check
own checks, picture, IR map    99      beside the sign-off run
============================== ======= =====================================

Peak memory of the command was 11.8 GB (``/usr/bin/time``). The whole
command took 1 h 40 min on this 15-core machine.

2 Against run r16
=================

Every logged figure of the flow equals r16's. The routed database read
−0.049 ns of setup and −0.052 ns of hold at the slow corner, and the repair
stage read::

   [INFO FLW-0982] 81008 routed nets checked, 5 weak drivers
   [INFO FLW-0981] _206401_: sg13g2_nand3_1 buffered beside its output (slew 0.59 ns, slack -0.049 ns)
   [INFO FLW-0961] slow: setup 0.069 ns, hold 0.047 ns
   [INFO FLW-0961] typ: setup 2.013 ns, hold 0.023 ns
   [INFO FLW-0961] fast: setup 2.695 ns, hold 0.013 ns
   [INFO FLW-0989] worst slack 0.013 ns and TNS 0.000 ns after the repair, against -0.052 ns and -0.224 ns before: the repair is kept
   [INFO FLW-0965] round 1: no misses left
   [INFO FLW-0969] 6_0_eco1 copied to 6_1_fill unchanged

The final database (``6_final.odb``) and DEF are byte for byte those of
r16's attempt 6, so the layout that r16 built in two checkouts is the one
that a single clean command builds. The two GDS files have the same size
(133,902,762 bytes) and differ in 2,820 bytes; the layout was not compared
shape by shape, but sign-off holds this GDS to the database (``gds/wires``
and ``gds/cells``, 0 differences). The committed views of release 1.1 are
this layout's models: ``rebuilt`` passed 4 of 4 with no new commit.

3 Sign-off
==========

The sign-off run of the command (``signoff run signoff/htd.toml -j 12
--record``, signoff 1.6d) ended::

   PASS  drc          3 of 3 items passed, 1281 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS htd: 30 passed; not applicable: frozen, levels, faults, record

and ``--record`` added one figure to ``runs/signoff.csv``, ``die_aspect``
1.49994, which the corrected goal now computes. The results by check follow.

================ ======== ==========================================================
Check            Verdict  Figure or cause
================ ======== ==========================================================
slack            pass     60 of 60; table in section 4
electrical       pass     28 of 28. Worst at slow: slew ``u_lib.u_macro/A_DIN[25]``
                          0.575 ns against 0.595 ns, capacitance
                          ``u_pivot.u_macro/A_DOUT[55]`` 55.48 fF against 64 fF,
                          fanout ``fanout37843/X`` 6 against 8
routing          pass     0 violations, opens or shorts
drc              pass     kit deck clean (590 rules); the extra rules and density
                          were not part of this run (section 6)
lvs              pass     13 of 13 items, 775,366 instances, 84,643 nets, 129 ports
ir               pass     VDD 6.72 mV (0.560%), VSS 6.09 mV (0.508%); limit 1.6%
power            pass     174.6 mW in the virus window (typical corner), 100% of
                          276,221 pins annotated
mutants          pass     27 of 30 (90%) over all modules, 17 of 20 (85%) in
                          control logic
coverage         pass     97.6% of lines, 95.9% of branches
bench            pass     13 of 13; ``pixel_cycles`` 482, ``filter_latency_cycles``
                          273,176
gatesim          pass     18 of 18
rebuilt          pass     4 of 4 (the views committed for release 1.1)
goals            pass     6 of 6; die 3,016.32 × 2,010.96 µm, area 6,065,699 µm²,
                          ``die_aspect`` 1.4999
others           pass     lock, design, size, structure, rtl, equiv, crossings,
                          placement, macros, grid, antenna, corners, parasitics,
                          clocks, sdc, constrained, exceptions
================ ======== ==========================================================

4 Worst paths by mode and corner
================================

The table gives the worst slack by mode and corner (ns), with the worst
setup path's ends, from the sign-off report.

====== ====== ======== ===================================================== ========
Mode   Corner Setup    Worst setup path                                      Hold
====== ====== ======== ===================================================== ========
func   slow   +0.069   ``u_library.zero_q2`` to ``u_inv.operand_a[19]``      +0.047
func   typ    +2.106   ``out_ready`` to ``u_egress.skid_data[22]``           +0.023
func   fast   +2.755   ``out_ready`` to ``u_egress.skid_data[22]``           +0.013
mbist  slow   +0.069   as func                                               +0.047
mbist  typ    +2.106   as func                                               +0.023
mbist  fast   +2.755   as func                                               +0.013
shift  slow   +6.995   ``u_mbist.any_fail`` to ``u_tap.dr_q[1]``             +0.047
shift  typ    +7.508   as shift slow                                         +0.023
shift  fast   +7.813   as shift slow                                         +0.013
====== ====== ======== ===================================================== ========

TNS is 0 in every mode and corner. The worst hold path at every corner ends
at ``u_inv3.u_macro/A_DIN[38]`` (from ``u_inv.inv_wdata[230]``). Output
setup is +2.739 ns at ``in_ready`` (slow) and output hold +0.236 ns at
``out_data[14]`` (fast).

5 Own checks and pictures
=========================

The project's own checks ran on the final netlist and layout beside the
sign-off run.

===================== =========================================================
Check                 Result
===================== =========================================================
Floorplan             utilization 52.8% (cells 1,362,785 µm², macros
                      1,678,915 µm², core 5,765,307 µm²); targets met
Scan                  SCAN PASS: 8 chains of 1,235 to 1,236 flops, 2 captures,
                      736 memory capture flops masked
MBIST                 MBIST PASS: 5 runs, 15 macros clean; compare inversion
                      fails all 15; stuck-at-1 in ``u_coef2`` word 333 bit 11 and
                      stuck-at-0 in ``u_stage`` word 77 bit 5 reported with
                      macro and address
Reset (Icarus)        RESET PASS: 1,095 cycles, 0 unknown, ``in_ready`` at edge
                      516 after both releases
Power                 POWER PASS: idle 6.867 mW, sustained 151.522 mW, virus
                      175.943 mW (standard cells 6.863, 114.042, 132.020 mW):
                      idle 6.0%, virus 1.158 times sustained
IR map                VDD 6.72 mV at (586.6, 797.6) µm, VSS 6.09 mV at
                      (616.8, 793.8) µm, 0 hot-spot regions over 19.2 mV
Views                 ``make check-views``: all 13 views load and match the
                      ports of ``htd``
===================== =========================================================

The layout picture of the release database is ``runs/img/r17_routed.png``.
The IR map ``runs/img/r17_ir.png`` was drawn from this run's sign-off IR
results by ``scripts/ir_map.py`` as changed after the run (panel titles with
each net's worst drop, a colour scale in mV, and the 19.2 mV hot-spot
criterion with the count of regions over it); the command's own map, drawn
by the earlier script, holds the same figures without text.

6 Release run and extra DRC rules
=================================

``signoff run signoff/htd.toml --release -j 12`` ran next in the same
checkout on the same database, from 14:16 to 14:39 UTC. No other sign-off
run was active; the next run's flow (r18, in its own checkout and build
folder) was in its repair stage and views beside it. It ended::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS htd: 31 passed; not applicable: frozen, levels, faults

with every figure of ``runs/signoff.csv`` within its 2% (record 24 of 24).

The kit's extra DRC rules ran once on this run's GDS, with a configuration
of their own (``signoff/htd_extra_drc.toml``: the same files and limits,
``extra_rules = true``) as ``signoff run signoff/htd_extra_drc.toml --only
drc -j 4``, in a folder of their own, from 15:12 UTC. The check splits the
kit's maximal deck into six parts of 272 rules in all, besides the main
deck. By 17:57 UTC the main deck had passed again, and four parts had ended
with no marker:

======================================= ====== ======== =========
Part                                    Rules  Markers  Minutes
======================================= ====== ======== =========
latch-up LU.a                           1      0        18
latch-up LU.d                           1      0        17
latch-up LU.d1                          1      0        18
metal, via and top-metal rules          88     0        11
(M1.c to Slt.h4)
front-end rules (NW.a onward)           179    unknown  over 155
latch-up LU.c, LU.c1                    2      unknown  over 155
======================================= ====== ======== =========

The last two parts gave no result before the release was recorded, so
their 181 rules count as not run; no marker was found in the 91 rules that
ended. The run overlapped with the sign-off and release runs of the next
run (r18b) from 16:22 UTC on; memory stayed below 40 GB of 47.

7 What was not run
==================

Two parts of the kit's extra rules (181 rules) did not finish (section 6).
Density rules, dynamic IR drop and current density were not run. The layout
picture and the IR map were read by eye.
