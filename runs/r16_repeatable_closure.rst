.. ===========================================================================
.. r16_repeatable_closure.rst  repeatable synthesis, LIB-to-FMA paths, rebuild
.. ===========================================================================

=====================================================================
Run r16: repeatable synthesis and the LIB-to-FMA paths, clean rebuild
=====================================================================

Run r15 (runs/r15_repeat.rst) left two findings: synthesis of one commit
gave one of two netlists, and with the second one the slow corner missed
setup by 0.288 ns on the paths from the LIB read register to the FMA
operand registers. This record gives the cause and fix of the first, the
reading and fix of the second, and the clean rebuild that followed.

1 Synthesis made repeatable (commit 8941467)
============================================

Cause
-----

The synthesis script ran a per-unit report pass first and the flat mapping
second, in one Yosys process. The report pass runs ``splitnets``, which
keys the wires it splits by their heap address, so the order in which it
creates its one-bit wires, and frees their identifier indices afterwards,
changed from run to run. The flat pass then got those freed indices in
that order, the netlist that ABC read was ordered differently, and ABC's
mapping changed with it (r14 against r15: 53,469 against 53,778
``sg13g2_buf_1``, and so on through the cell types).

Fix
---

``flow/synth.tcl`` maps and writes the flat netlist first. The per-unit
report (``flow/synth_units.tcl``) runs afterwards in a Yosys process of its
own, started by ``exec``, so it can no longer touch the flat netlist. The
mapping steps shared by both (``flow/synth_map.tcl``) sort the design by
name after ``splitnets`` and after the last ``opt_clean -purge``, so that
no pass downstream sees an order that depends on addresses.

Evidence
--------

* Five syntheses of commit 8941467, each in a work folder of its own, gave
  one netlist: md5 ``af6f88ab…``, 131,626 cell lines.
* After the RTL change of section 2, the flow's synthesis, a second
  synthesis by ``make synth-repeat`` and a synthesis in a fresh clone gave
  one netlist: md5 ``767c85a1…``, 133,635 cell lines. This run's synthesis
  gave it again (section 4).
* ``make synth-repeat`` synthesizes a second time in
  ``build/synth_repeat`` and compares the two netlists byte for byte with
  ``scripts/same_netlist.sh``; ``make fault-synth-repeat`` changes one cell
  in a copy and must see the comparison fail (it names line 141,780). Both
  are part of ``make ci-flow``, so CI checks the repeatability on every
  change.

2 The LIB-to-FMA paths
======================

Reading the path
----------------

On r15's database the LIB read register ``u_lib.rdata`` was clocked
0.44 ns after the FMA operand registers that it feeds through the sample
conversion. Clocking the library domain earlier (section 3) only moved the
worst path: at the tree stage of commit 8941467, with the library gate
move of section 3 added to its flow, the worst path started at the operand stage's lane
field (``u_inv.op``, 4.07 ns) and ran through the 64-bit lane select, the
conversion and the source select to ``u_inv.operand_a`` (11.60 ns, −0.285 ns
at the slow corner). Both launches, the sample and the lane field, shared
one converter behind the lane select, about 45 cells deep.

RTL change (commit ee6aa3d)
---------------------------

``htd_inv`` now converts each of the four LIB lanes' samples with its own
``htd_inv_conv`` (``g_conv[l].u_conv``) and selects the converted value by
the lane field afterwards. The value is the same, since the conversion is
a function of the sample alone; the lane field now drives only the last
select. The finding is row P1 of doc/design_review.rst. Sign-off on the
sources after the change: lock, design and bench pass (13 of 13 items,
``pixel_cycles`` 482, ``filter_latency_cycles`` 273,176), coverage passes,
mutants 27 of 30 over all modules and 17 of 20 in control logic, as before.

3 Flow changes
==============

Library clock moved up its delay chain (commit 23da166)
-------------------------------------------------------

After the tree, ``flow/cts_repair.tcl`` (``library_gate_trim``) moves the
clock pin of the library's clock gate (``u_library.u_gate.u_cell``) up the
chain of delay buffers that the tree builder put ahead of it: a buffer
that drove only the gate is removed, one that drives more is bypassed. It
stops before any setup path into the library domain from elsewhere (into
``u_library`` registers, the LIB macro's inputs and the gate's enable)
keeps less than 0.5 ns on the estimates, or before the read registers'
mean clock arrival leads the operand registers' by more than 0.4 ns. Hold
repair follows. The stage logs its figures as FLW-0934.

One-load rebuffer chains (commits 23da166 and 2afe1f7)
------------------------------------------------------

``repair_timing``'s rebuffer move leaves chains of single-load buffers on
the worst paths: two chains of four ``sg13g2_buf_1`` (0.9 ns) on one path
after the tree, and, in this run's first attempt (section 5), 27
``sg13g2_buf_1`` in series on one path of the second repair round on the
routed database. ``flow/rebuffer_chains.tcl`` removes every ``rebuffer*``
buffer whose input net has that buffer as its only load and another
buffer as its driver, naming each one to ``remove_buffers`` (an empty list
would strip every buffer, the tree too). It logs FLW-0935 and runs:

* at the tree stage, after the repair, then at most twice more as removal
  and repair;
* at global routing, inside the stock ``repair_timing_helper``, which
  ``flow/global_route.tcl`` wraps to remove the chains and repair again;
* on the routed database (``flow/eco.tcl``), after each setup repair, at
  most twice, with a last removal followed by a design repair (commit
  2afe1f7; taken out again in ec0de5a, since there it stops the global
  router, section 5).

4 Flow on 12 threads
====================

``make signoff NUM_CORES=12`` from an empty build folder, at the flow of
commit 2afe1f7 up to detailed routing (commit ec0de5a changes only the
repair stage on the routed database, section 5). Started 02:39 UTC on
2026-12-23; minutes from the logs' times.

================= ======== ====================================================
Stage             Minutes  Result
================= ======== ====================================================
Synthesis         2        md5 ``767c85a1…``, 133,635 cell lines, as the
                           synthesis of the first attempt and of a fresh clone
Placement, scan   6
Tree, hot spots   6        library gate moved above 7 buffers (3.688 → 3.058
                           ns against 3.367 ns at the operand registers, 0.722
                           ns left into the domain); 148 and then 52 rebuffer
                           cells removed; worst setup −0.207 ns (TNS −1.197
                           ns), hold +0.050 ns on the flow's estimates (r14:
                           −0.409 ns); 0 straps, 0 via stacks, 0 clock buffers
Global route      8        no overflow, 6,593,572 µm; 32 rebuffer cells
                           removed inside the repair
Detailed route    13       with fill; 142,925 router patch shapes, 0 violations
================= ======== ====================================================

The routed database read, on the repair stage's extraction::

   [INFO FLW-0961] slow: setup -0.049 ns, hold -0.052 ns
   [INFO FLW-0961] typ: setup 2.038 ns, hold -0.019 ns
   [INFO FLW-0961] fast: setup 2.726 ns, hold -0.003 ns
   tns max -0.049

against −0.021 ns of setup in r14 and −0.236 ns in r15: one setup endpoint
misses. Every figure up to here equals the first attempt's (section 5), so
the flow repeats from an empty build folder at 12 threads.

5 Repair on the routed database
===============================

The routed database's one setup miss (−0.049 ns on the stage's extraction,
−0.048 ns in an own STA of the same database and parasitics) is the path
from the library's zero flag ``u_library.zero_q2`` (clock at 2.647 ns)
through 54 cells of the sample conversion to ``u_inv.operand_a[22]``
(clock at 2.715 ns). Its largest single stage is ``_206401_``, an
``sg13g2_nand3_1`` driving 42 fF of wire to a ``sg13g2_buf_4``, 0.56 ns at
0.59 ns of slew; the kit has no stronger three-input NAND.

The repair stage (``flow/eco.tcl``) was run six times on this routed
database, each from the same input:

=========== ========== ====================================================
Attempt     eco.tcl    Result of the first round
=========== ========== ====================================================
1           23da166    −0.181 ns of setup at slow, hold +0.046 ns; the
            (flow of   second round strung 27 ``sg13g2_buf_1`` in series
            the first  (``rebuffer38038`` to ``rebuffer38064``, 3 ns) on
            attempt)   ``u_library.zero_q2`` to ``u_inv.operand_a[30]``:
                       −0.682 ns, TNS −8.157 ns; the sign-off run on it
                       was stopped, and the figures it had recorded
                       (setup −0.682 ns, hold +0.008 ns) were not kept
2           2afe1f7    one-load rebuffer chains removed after each setup
                       repair: the first removal stopped the global
                       router, ``[ERROR GRT-0703] No segment was found in
                       the routing that connects to the pin position``
3           trial      the router's incremental session ended and opened
                       again before the removal, wires removed and new
                       cells legalized first: GRT-0703 again, in the
                       router's update of the changed nets
4           trial      setup repair without buffering (sizing and pin
                       swaps), no removal, and a result whose worst slack
                       is below its input's is not kept: −0.053 ns setup
                       at slow, hold +0.050, +0.025 and +0.014 ns at slow,
                       typical and fast, so −0.053 against −0.052 ns (the
                       input's hold) and the round was dropped; the second
                       run was stopped for attempt 5
5           trial      as 4, with the result kept unless its TNS (setup
                       and hold over the corners) is worse than its
                       input's, and the weak-driver target lowered from
                       0.6 to 0.5 ns of slew: ``_206401_`` buffered beside
                       its output; −0.018 ns setup at slow (TNS −0.018
                       ns), hold +0.049, +0.024 and +0.014 ns, against
                       −0.052 ns and −0.224 ns of TNS before: kept. The
                       second round read −0.032 ns and was dropped. The
                       whole sign-off run on this database failed setup at
                       −0.01804 ns at one endpoint, ``u_library.zero_q2``
                       to ``u_inv.operand_b[13]`` (func and mbist, slow),
                       the figure of the stage's own extraction
6           this       as 5, with the weak-driver target at 0.4 ns: four
            commit     drivers buffered beside their outputs (section 6);
                       +0.069 ns setup at slow, hold +0.047, +0.023 and
                       +0.013 ns; the second run found no miss and kept
                       the database unchanged
=========== ========== ====================================================

The incremental global router merges the routes of the two nets that a
removed buffer joins, and GRT-0703 is its message for a route with no
segment at the buffer's pin. On the routed database the round opens the
router's incremental session before its extraction, and the parasitics
come from the extraction, so nothing routes the changed nets before the
removal; ending and reopening the session (attempt 3) still failed, and
the cause inside the router was not found. At the tree and global-route
stages the same removal runs with the router's own parasitics, which route
every changed net first, and serves there. The repair on the routed
database therefore inserts no buffer for setup: its rebuffer move made the
chains in the first place.

6 Weak drivers on the LIB-to-FMA paths
======================================

Every path that missed after a repair round started at
``u_library.zero_q2`` and ran through the same 3.3 ns chain of
``nor2_2``, ``inv_16`` and ``buf_8`` stages before it split towards the
FMA operand registers. The stage that tipped each one was a small gate that
the kit cannot upsize, driving a long wire to a buffer from the placement
repair:

=============================== ============ ======== ======= ========= =====================
Driver                          Cell         Load     Slew    Delay     Path (database)
=============================== ============ ======== ======= ========= =====================
``_206401_``                    nand3_1      42 fF    0.59 ns 0.56 ns   ``operand_a[22]``,
                                                                        −0.048 ns (routed)
``_205754_``                    o21ai_1      26 fF    0.43 ns 0.50 ns   ``operand_b[13]``,
                                                                        −0.018 ns (attempt 5)
=============================== ============ ======== ======= ========= =====================

(own STA of each database with its extracted parasitics at the slow
corner, capacitance ×1.12, as sign-off scales it). The repair stage's
weak-driver step gives such a driver the strongest drive of its function,
or a buffer beside it where there is none, if its extracted slew exceeds a
target and its slack lies within 0.3 ns of the limit. The target was
0.6 ns, chosen in run r10 for drivers of 200 fF and more, and passed both
of these. At 0.5 ns (attempt 5) it took the first, and the second became
the worst path; at 0.4 ns (attempt 6) the step read::

   [INFO FLW-0982] 81008 routed nets checked, 5 weak drivers
   [INFO FLW-0980] _218718_: sg13g2_nor2_1 to sg13g2_nor2_2 (slew 0.74 ns, slack 0.204 ns)
   [INFO FLW-0981] _206401_: sg13g2_nand3_1 buffered beside its output (slew 0.59 ns, slack -0.049 ns)
   [INFO FLW-0981] _203605_: sg13g2_o21ai_1 buffered beside its output (slew 0.45 ns, slack 0.182 ns)
   [INFO FLW-0981] _205088_: sg13g2_nand4_1 buffered beside its output (slew 0.51 ns, slack 0.029 ns)
   [INFO FLW-0981] _205754_: sg13g2_o21ai_1 buffered beside its output (slew 0.42 ns, slack 0.017 ns)

and the round then read, after its electrical repair (21 buffers, 2
resized), a setup repair that resized two cells and a hold repair of 22
buffers, and a new detailed route of all 83,833 signal nets::

   [INFO FLW-0970] 142945 router patch shapes in 6_0_eco1.odb
   [INFO FLW-0961] slow: setup 0.069 ns, hold 0.047 ns
   [INFO FLW-0961] typ: setup 2.013 ns, hold 0.023 ns
   [INFO FLW-0961] fast: setup 2.695 ns, hold 0.013 ns
   [INFO FLW-0989] worst slack 0.013 ns and TNS 0.000 ns after the repair, against -0.052 ns and -0.224 ns before: the repair is kept

The second run of the stage found no miss and copied the database
unchanged (FLW-0965, FLW-0969).

The cause lies before routing: the chain from the zero flag is 3.3 ns of
the 8.0 ns path, and its end fans out to every operand bit. It was not
changed in this run.

7 Where the stages ran
======================

Synthesis through detailed routing and attempts 2 to 5 ran in the project's
checkout (``make signoff NUM_CORES=12``, build folder empty at 02:39 UTC).
For attempt 6 a second checkout of the same files, with ``flow/eco.tcl``
as committed in ec0de5a, got a copy of that build folder, and ``make
signoff NUM_CORES=12`` there reran the repair stage from the routed
database (its stamp hashes ``flow/eco.tcl``) and everything after it: both
repair runs, the final report and GDS, the views, the sign-off run, the own
checks, the picture and the IR map. The stages before the repair were not
rerun, since their inputs' content was unchanged; their results are those
of the empty-folder build above. Attempt 6 started at 05:12 UTC and its
sign-off verdict came at 06:11 UTC.

8 Sign-off
==========

``signoff run signoff/htd.toml --record`` (signoff 1.6d) on attempt 6's
database gave SIGNOFF FAIL, with 28 checks passed, for one reason: the
committed timing models were those of run r14's layout::

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/htd_fast.lib: 542 entries differ from build/views/htd_fast.lib: htd/clk/capacitance (0.1061 against 0.0991), ...
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL htd (not signed off): 28 passed; failed: rebuilt; open: goals;
     not applicable: frozen, levels, faults, record

The abstract passed (it is unchanged). This run's three models were then
committed, and ``signoff run signoff/htd.toml --only rebuilt`` on them
gave ``PASS rebuilt 4 of 4 items passed``.

================ ======== ==========================================================
Check            Verdict  Figure or cause
================ ======== ==========================================================
slack            pass     60 of 60; table below
electrical       pass     28 of 28. Worst at slow: slew ``u_lib.u_macro/A_DIN[25]``
                          0.575 ns against 0.595 ns, capacitance
                          ``u_pivot.u_macro/A_DOUT[55]`` 55.48 fF against 64 fF,
                          fanout ``fanout37843/X`` 6 against 8
routing          pass     0 violations, opens or shorts on 83,969 signal nets
drc              pass     kit deck clean (590 rules; extra rules not run, density
                          not checked)
lvs              pass     13 of 13 items
ir               pass     VDD 6.72 mV (0.560%) at (584.4, 798.1) µm, VSS 6.09 mV
                          (0.508%) at (606.5, 793.4) µm; limit 1.6%
power            pass     174.6 mW in the virus window (typical corner), 100% of
                          276,221 pins annotated
mutants          pass     27 of 30 (90%) over all modules, 17 of 20 (85%) in
                          control logic
coverage         pass     97.6% of lines, 95.9% of branches
bench            pass     13 of 13; ``pixel_cycles`` 482, ``filter_latency_cycles``
                          273,176
gatesim          pass     18 of 18
rebuilt          fail     committed models from r14 (passes on the new ones)
goals            open     ``die_aspect`` errors (pending); die area 6,065,699 µm²
                          within its goal
others           pass     lock, design, size, structure, rtl, equiv, crossings,
                          placement, macros, grid, antenna, corners, parasitics,
                          clocks, sdc, constrained, exceptions
================ ======== ==========================================================

Worst slack by mode and corner (ns), with the worst path's ends:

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
setup is +2.739 ns at ``in_ready`` (slow), output hold +0.236 ns at
``out_data[14]`` (fast). The sign-off's setup figure equals the repair
stage's own reading (+0.069 ns), as attempt 5's did (−0.018 ns).

9 Own checks on the final netlist and layout
============================================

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
Power                 POWER PASS: idle 6.867 mW, sustained 151.52 mW, virus
                      175.94 mW (std cells 6.863, 114.042, 132.020 mW): idle
                      6.0%, virus 1.158 times sustained; 99.9% of pins
                      annotated
IR map                ``runs/img/r16_ir.png``: VDD 6.72 mV at (586.6, 797.6)
                      µm, VSS 6.09 mV at (616.8, 793.8) µm, 0 hot-spot regions
                      over 19.2 mV
Views                 ``make check-views``: all 13 views load and match the
                      ports of ``htd``
===================== =========================================================

Two more sign-off runs followed with the files of commit a087f39, which
holds this run's models and recorded figures, in the second checkout on the
same database:
``signoff run signoff/htd.toml --only rebuilt`` passed 4 of 4, and
``signoff run signoff/htd.toml --release`` (8 threads) gave::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL htd (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

A release allows no open item, so the pending ``die_aspect`` goal fails
there; every other check passed.

10 What it means
================

A clean build of this commit now gives one netlist, and its layout closes
setup and hold in every mode and corner with every sign-off check passing
but the pending ``die_aspect`` goal, once the committed models are this
layout's. The margins are thin where they bind: +0.069 ns of setup on the
LIB-to-FMA paths, reached only after the repair on the routed database
buffered four weak drivers on them, and +0.013 ns of hold at the fast
corner at an SRAM data input. The 3.3 ns chain from the library's zero flag
is the cause of the setup figure and was not changed.
