.. ===========================================================================
.. r25_antenna_rings.rst  antenna diodes at the SRAMs, rings 5 um apart
.. ===========================================================================

====================================================================
Run r25: antenna diodes at the SRAMs' pins, supply rings 5 µm apart
====================================================================

Run r24's GDS broke two of the kit's rules that sign-off does not check:

- the antenna rule on four nets into SRAM pins, measured with the metal and
  gates inside the SRAMs and with a diode or driver counted only from the
  layer that joins it to the gate: ``u_coef2.u_macro/A_ADDR[5]`` 261 on
  Metal4, ``u_corr2.u_macro/A_ADDR[5]`` 255 on Metal4,
  ``u_inv0.u_macro/A_ADDR[7]`` 248 and ``A_ADDR[6]`` 236 on Metal2, against
  200;
- the kit's recommended rule TM2.bR (5 µm beside a TopMetal2 line wider than
  5 µm over a run of more than 50 µm), at the north and south ring sides,
  which stood 2 µm apart over the die's width.

The RTL is unchanged. The flow changed in four places, and the block was
laid out again.

1 Changes
=========

- ``flow/pdn.tcl``: the rings stand 5 µm apart (``-spacings 5.0``). The VSS
  ring keeps its place, 2 µm from the core; the VDD ring and its five pins
  lie 3 µm further out, from 3.24 to 13.24 µm inside the die edge.
- ``flow/diodes.tcl``, sourced by the hot-spot stage on the clock-tree
  database before global routing: an ``sg13g2_antennanp`` in front of each
  SRAM input pin, in the first free row past the 10 µm halo, and one beside
  each standard-cell input that an SRAM output drives, then
  ``global_connect`` and ``detailed_placement``. In this run 4,246 diodes:
  3,510 at the input pins of the 15 SRAMs and 736 beside the inputs that
  SRAM outputs drive; the legalizer moved cells 0.2 µm on average and
  19.4 µm at most, and the placed wire length did not change (0%).
- ``flow/eco.tcl``: the repair stage takes the diodes off each net that
  exceeds the fanout limit of 8 only with its diodes counted, while
  ``repair_design`` runs, and then joins each diode to the net of the input
  beside it (section 2).
- ``flow/layout_checks.mk`` (``make layout-checks``, in ``make signoff``):
  the kit's main deck on its TopVia1, TopMetal1, TopVia2 and TopMetal2
  tables with its recommended rules, and a stricter run-time copy of the
  kit's antenna deck, in which a layer's metal or via area counts against
  the limit of an unprotected gate (200 for metal, 20 for vias) unless a
  diode or driver of more than 0.16 µm² is joined to the gate by that layer
  and those below it. ``scripts/drc_report.py`` lists the markers by rule,
  with the ratio that each rule judges and the SRAM under each marker, and
  fails on a marker or on a rule that the report lacks.

2 Attempts
==========

All attempts used ``NUM_CORES=12`` in one checkout. The build folder began
empty for the first; each later attempt restarted at the repair stage,
since only ``flow/eco.tcl`` changed, and stages rerun when the content of
their inputs changes.

r25a, ``make signoff`` of commit d687adb, from 08:44 UTC. Global routing
had no overflow (Metal2 41.5%, Metal3 41.3% of the adjusted capacity), its
antenna repair added 125 diodes and detailed routing 46, and detailed
routing ended with no violation. The routed database read, in the repair
stage::

   [INFO FLW-0960] --- round 1, routed as it stands
   [INFO FLW-0961] slow: setup 0.210 ns, hold -0.145 ns
   [INFO FLW-0961] typ: setup 2.074 ns, hold -0.077 ns
   [INFO FLW-0961] fast: setup 2.826 ns, hold -0.045 ns

The hold misses are SRAM data inputs (``u_inv.inv_wdata[171]`` to
``u_inv2.u_macro/A_DIN[43]`` at the slow corner, with 0.876 ns of library
hold time). The round repaired them, but once routed it read -0.184 ns of
setup, on ``u_mbist.pipe_expect_q[3]`` to ``u_mbist.first_macro[3]``:
``repair_design`` had split a net of five loads and four router diodes,
nine with the diodes counted, and driven eight of them from a new
``sg13g2_buf_1``, 1.28 ns once the long wire was extracted. The round was
dropped, as was the same round in the second pass, so the stage ended with
the routed database. The run was stopped before sign-off.

r25b, commit bd8cbef: every diode off its net around ``repair_design``.
Every diode net's pins changed, so the timer fell back to the placement
estimate on all of them, and the hold repair judged the SRAM data inputs on
estimates: the routed round read +0.288 ns of setup and -0.119 ns of hold
(``u_inv2.u_macro/A_DIN[43]`` again, untouched by the repair). Stopped.

r25, commit 1925671: the diodes come off only the nets that exceed the
limit with them counted (43 diodes on 8 nets in the first round, 54 on 10
in the second)::

   [INFO FLW-0960] --- after the last round
   [INFO FLW-0961] slow: setup 0.279 ns, hold 0.053 ns
   [INFO FLW-0961] typ: setup 2.075 ns, hold 0.051 ns
   [INFO FLW-0961] fast: setup 2.830 ns, hold 0.032 ns
   [INFO FLW-0989] ... the repair is kept

and after the second pass, which found a slew miss of 0.60 ns at
``u_corr0.u_macro/A_DIN[13]`` and repaired it::

   [INFO FLW-0961] slow: setup 0.325 ns, hold 0.054 ns
   [INFO FLW-0961] typ: setup 2.089 ns, hold 0.028 ns
   [INFO FLW-0961] fast: setup 2.835 ns, hold 0.016 ns

The repair rounds' antenna repair added 32 more diodes (28 and 4), so the
final layout holds 4,449: 4,246 of the flow's and 203 of the router's.
Its sign-off run, 12:13 to 12:41 UTC, gave::

   SIGNOFF FAIL htd (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` failed on all four views, since the committed abstract and
timing models were r24's: ``rebuilt`` ran first, at 12:13:15, and this
run's views were copied into the checkout five seconds later (commit
165a051). That ``make signoff`` was stopped during the power test, and
``make signoff NUM_CORES=12`` of commit 96b1317 (the views committed, and
five jobs side by side in ``make signoff``) ran again in the same build
folder from 12:44 UTC: every layout stage was up to date, and the views,
the sign-off run, the own checks and the layout checks ran again.

3 Results
=========

The second ``make signoff`` ran in the same build folder with the views
committed, 12:44 to 13:25 UTC. Its sign-off run gave::

   SIGNOFF PASS htd: 30 passed; not applicable: frozen, levels, faults, record

with rebuilt 4 of 4 and every figure equal to the first pass's (the RTL
simulation's own time aside). The own checks passed, and every planted
failure failed but one: ``current-density-wrong`` narrows the south VDD ring
by editing its DEF line, which named r24's ring, so the edit changed
nothing and the target stopped. With the line moved to r25's ring (the Makefile
change committed with this record) ``make current-density-wrong`` passed on the same output at
13:26 UTC.

``signoff run signoff/htd.toml --release -j 6 --out build/release/htd`` on
the same database, at commit c4eb89a, 13:32 to 14:01 UTC, gave::

   SIGNOFF PASS htd: 31 passed; not applicable: frozen, levels, faults

with rebuilt 4 of 4 and record 24 of 24.

The table compares r25 with r24. Setup and hold are sign-off's figures in
func mode; shift mode reads the same hold.

================================ ==================== ====================
Figure                           r24                  r25
================================ ==================== ====================
Logic cells (sign-off's count)   63,430               63,430
Placed cells                     84,646               89,237
Antenna diodes                   not counted          4,449
Cell area                        1,369,094 µm²        1,395,373 µm²
Utilization                      52.9%                53.3%
Setup, func, slow / typ / fast   +0.310 / +1.957 /    +0.237 / +2.007 /
                                 +2.686 ns            +2.727 ns
Hold, slow / typ / fast          +0.042 / +0.037 /    +0.054 / +0.028 /
                                 +0.025 ns            +0.016 ns
Setup, shift, slow               +3.327 ns            +3.261 ns
Power in the virus window        175.7 mW             175.9 mW
IR drop, VDD / VSS               6.62 / 6.05 mV       6.68 / 6.08 mV
Current density, worst           0.287                0.310
Wire length, vias                5.10 m, 576,498      5.13 m, 587,040
================================ ==================== ====================

The worst setup path at the slow corner is an input-port path,
``in_data[52]`` to ``u_ingest.in_ready`` (+0.237 ns): 3.3 ns of input
budget, then a hold delay cell at the port (``hold35639``,
``sg13g2_dlygate4sd3_1``, 0.665 ns), then the ingest decode. Inside the
block the FMA's stage 2 to 3 is first, ``u_inv.u_fma.s2_c_window[24]`` to
``u_inv.u_fma.s3_magnitude[41]`` (+0.325 ns), which the repair stage also
read as its worst. The worst hold path is ``u_inv.inv_addr[4]`` to
``u_inv0.u_macro/A_ADDR[4]`` at every corner. The electrical check reads
the worst SRAM input slew at ``u_corr0.u_macro/A_DIN[11]`` (0.494 ns
against 0.595 ns), the worst SRAM output load at
``u_corr0.u_macro/A_DOUT[5]`` (51.17 fF against 64 fF) and the worst
fanout 7 against 8; it counts no diode (``place27623/X``, with 16 router
diodes among its 20 loads, reads 4).

The layout checks on the final GDS::

   top_metal/...lyrdb: 13 rules, 0 markers            PASS: no marker
   top_metal_wrong/...lyrdb: 13 rules, 1 markers      TM2.bR: 1
     at (1050.00, 29.24), 109.17 x 2.00 um            FAIL: 1 markers
   antenna/antenna.lyrdb: 31 rules, 0 markers         PASS: no marker
   antenna_wrong/antenna.lyrdb: 31 rules, 635 markers FAIL: 635 markers

The GDS without its diodes gives 635 markers (gate shapes): 8 on Metal2,
51 on Metal3, 135 on Metal4 and 147 on Metal5 and both top metals, up to
569.5 on Metal4 at (2376.08, 1824.60) µm under ``u_inv2.u_macro``, and
247.6 on Metal2 under ``u_inv0.u_macro``. Each strict antenna run took
about 31 minutes on one core. The same checks on the routed database
before repair, streamed by hand (``6_1_fill.odb`` of the routing stage),
passed with 0 markers, and gave 602 without the diodes.

The worst drop is VDD 6.68 mV (0.557%) at (539, 798) µm and VSS 6.08 mV
(0.507%) at (548, 794) µm (``scripts/ir_map.py``), so about 0.70% and 0.63%
at 1.25 times the virus's power, with no region over the hot-spot
criterion. ``make current-density`` reads a worst ratio of 0.310, in a
cell's VSS pin on Metal1 at (1423.9, 1209.6) µm, 0.294 in a VDD followpin
and 0.287 in the VSS TopMetal2 pin (45.89 mA), and passes. Read per µm² of
cut area, the worst via would reach 1.015 (Via4 onto a macro pin, VDD, at
(798.62, 85.74) µm).

The floorplan check on the final database reads::

   utilization 53.3% (cells 1395373 um2, macros 1678915 um2, core 5765307 um2)
   spare clusters 105 complete, 1050 spare cells (1.65% of 63460 synthesized logic cells), 315 tie cells
   greatest distance to a spare cluster 145.1 um, from _227599_ (83407 logic cells)
   check_floorplan: floorplan targets met

The own checks passed: scan (8 chains of 1,234 to 1,235 flip-flops, two
captures), MBIST (five runs), reset (1,091 cycles, 0 unknown, ``in_ready``
at edge 516), the access check (3,586 pins) and its planted case, and the
view check (116 signal pins with an arc in each model). The power test
(typical corner, standard cells) read idle 6.67 mW, sustained 115.53 mW
and virus 133.30 mW, so idle is 5.8% of sustained (15% allowed) and the
virus 1.154 times sustained; 98.4% of the pins were annotated, the diodes'
pins not among them.

``runs/img/r25_routed.png`` shows the routed layout,
``runs/img/r25_ir.png`` the IR map, and ``runs/img/r25_diodes.png``
(``make diode-image``) the diodes in front of INV2's address and control
pins, in the first row below its halo.

4 Open
======

- The kit's extra DRC rules (the maximal deck), the density rules and
  dynamic IR drop were not run on this GDS. Of the kit's recommended rules,
  only those of the four top-metal tables are run.
- The strict antenna deck reports gate shapes, not nets, and its markers
  are named by the SRAM under them only; a marker outside an SRAM is given
  by its place alone.
- The deck's TM2.bR marks a narrow line beside a wide one, but not two
  lines both wider than 5 µm that stand 2 µm apart, in a layout drawn for
  the purpose (two 10 µm lines or two concentric rings, 100 µm and more
  long); the planted case therefore adds a 3 µm line beside the ring. The
  ring sides of run r24's GDS, both 10 µm wide, were marked by this rule
  as reported; why the deck marks them there and not in the drawn case was
  not found.
- The repair stage's fanout count still takes in the diodes on nets that
  stay within the limit with them; only nets over it lose their diodes for
  ``repair_design``.
- No from-empty rebuild with the committed views was run: the database of
  r25 is r25a's up to the repair stage, and the repair stage's two passes
  ran once.
