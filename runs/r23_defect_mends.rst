.. ===========================================================================
.. r23_defect_mends.rst  four RTL mends and scan_en timing, laid out again
.. ===========================================================================

===================================================================
Run r23: release 1.5's defects mended and the block laid out again
===================================================================

Five defects were found in release 1.5, four in the RTL and one in the
constraints. They were mended together, tested with three new bench runs,
and the block was laid out once more by ``make signoff``. The layout is
new, since synthesis changed, so the hand-off views were rebuilt from it.

1 Defects and mends
===================

The table gives each defect, its cause and its mend. Each mend acts on the
cause, wherever it occurs.

==== ================================ ================================ ================================
Item Defect                           Cause                            Mend
==== ================================ ================================ ================================
1    OSP filters were not formed      ``htd_inv`` compared the 8-bit   ``htd_library`` keeps a flag
     again after a multiple of 256    library version with that of     that every library change sets
     library changes                  the stored filters               and the start of OSP formation
                                                                       clears; ``htd_inv`` forms the
                                                                       filters when it is set
2    A score packet went out ahead    ``htd_regs`` dropped             The next header is loaded in the
     of register replies that were    ``reply_valid`` for one cycle    cycle the data beat is taken,
     waiting                          after each reply, in which the   while the queue holds another
                                      egress chose its next source     entry
3    MBIST_STATUS read done with no   The status was gated by the      The core reset clears the
     failure for a failing run when   synchronized done, two TCK       synchronizer with the results
     ``rst_n`` fell just before the   flops behind ``done``, while     (``htd_tap``); the crossing is
     capture                          the core reset cleared the       listed and bounded like the
                                      results at once                  others
4    MBIST_CTRL and the instruction   ``htd_tap`` loaded them on the   Both are latched on the falling
     were latched on the rising TCK   rising edge that leaves          edge in Update-DR, Update-IR and
     edge                             Update-DR (Update-IR)            Test-Logic-Reset
5    ``scan_en`` was timed in no      Case analysis held it in every   Shift mode times it from the
     mode, and the timing models      mode, the models too             port with the scan budget; the
     had no arc for it                                                 models are written with it free
==== ================================ ================================ ================================

The notice path was checked for the gap of item 2. It has no queue: the
next notice follows a whole filter update, so two notices never wait at
once. Item 4 leaves no mark at the ports for the instruction alone, since
everything that uses it acts on a later rising edge. Its bench step (TCK
stopped in Update-IR, then a DR scan) passes on both RTLs.

The documents changed with the mends: specification sections 2 and 4
(item 1), interface section 7 and integration notes sections 6, 8.1 and
8.3 (items 3 and 4, with the bound of 8 cycles from the falling TCK edge to
``in_ready`` low), review finding m5 (a core reset clears the MBIST
results), and integration notes sections 7 and 9 (item 5).

2 Tests
=======

Three runs were added to the bench, which now has twelve, the most that
sign-off allows, so items 3 and 4 share one. Each fails on release 1.5's
RTL and passes on the mended RTL, in Verilator, with the sign-off
command's bench check.

============ ==== ============================================================
Run          Item Failure on release 1.5
============ ==== ============================================================
``wrap``     1    ``notice of set 1: flags 001, expected OSP 1 failed 0
                  written 1``, then the score of b′ on filter 15 is 1252,
                  not 0 within 8
``order``    2    ``score packet 0x18000001 offered at cycle 3800 ahead of 2
                  waiting replies (next tag 0x12)``
``crossing`` 3    ``MBIST_STATUS 0x00000001 with rst_n low 11.0 ns before the
                  capture edge, expected 0x00000007 or 0x00000000``, at all
                  five fall times (11 to 155 ns before the edge)
``crossing`` 4    ``tap update: in_ready still high 10 cycles after the
                  falling TCK edge in Update-DR, allowed 8``; ``in_ready``
                  fell 1,507 cycles after it, once TCK ran again
============ ==== ============================================================

On the mended RTL ``in_ready`` falls 3 cycles after the falling TCK edge,
and the five status scans read 0x00000000. The bench's model of the OSP
rule now compares the unwrapped count of library changes, which it maps
from the notice's 8-bit version within the window it already allowed.
The RTL simulation of all twelve runs takes 22 s against 20 s before.

Item 5 is a constraint, so its check is in the view check: every signal
pin of each timing model must have an arc, clocks, ``test_mode`` and
``scan_out`` aside. On release 1.5's committed models it fails with
``views/htd_slow.lib: scan_en has no timing arc`` at each corner, and its
planted case, a slow model whose ``scan_en`` lost its arcs, fails the same
way.

While the crossing run was written, a register read taken in the cycles
just before ``in_ready`` falls for an MBIST start was seen to get no reply,
on release 1.5 and on the mended RTL alike (the read with tag 0x3e, when
the TCK fall of that run is moved 6 to 14 ns later). It is listed as an
open item and was not mended here. The crossing run passes at its present
clock phase, 6 ns from that window.

3 Flow run
==========

All runs used ``NUM_CORES=12`` in a fresh worktree whose build folder
began empty. The first start, of commit 6ce43e3 at 00:17 UTC, was stopped
after placement: the synthesis log read::

   [WARNING STA-0363] pin 'u_tap.u_done_sync.stage2_q*/RESET_B' not found.

and ``signoff run --only crossings`` on the placed database listed the core
reset into ``u_tap.u_done_sync.q`` as unlisted. The synchronizer's second
stage is named after its output ``q`` in the netlist, so the SDC pattern
and the crossing entry now name it so (commit 1accfab). The restart then
showed a fault of the flow: ORFS's stages load the SDC copy
``1_synth.sdc``, which its ``1_synth`` step writes, and that step ran with
synthesis, whose stamp leaves the SDC out. A constraint edit therefore
reran the floorplan on the old copy. The floorplan stage now writes the
copy first (commit 6246650), and the floorplan, placement and later stamps
were cleared by hand for the third start, 00:41 UTC, which kept the
synthesis of the first.

That run, ``make signoff`` of commit 6246650 (its checkout moved to
2814126, which changes only the bench and documents, before its sign-off
run), reached the end: its
sign-off run gave::

   SIGNOFF FAIL htd (not signed off): 28 passed; failed: electrical, rebuilt

The hand-off views had changed with the layout, as expected (rebuilt 1 of
4). The electrical check failed on one item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The clock gates' test enable is ``scan_en | test_mode`` in the RTL, and
its ``nand2b`` read the port net beside the port buffer that the scan
stage adds. Release 1.5 held ``scan_en`` by case analysis in every mode,
so the check passed it there. The scan stage now moves every load of the
port net behind the buffer (commit fda634e), and the flow was run again
from the scan stage, 02:35 to 04:02 UTC, as ``make views``. Its repair
stage read::

   [INFO FLW-0960] --- round 1, routed as it stands
   [INFO FLW-0961] slow: setup 0.073 ns, hold -0.084 ns
   [INFO FLW-0960] --- after the last round
   [INFO FLW-0961] slow: setup 0.249 ns, hold 0.061 ns

The three timing models were committed from that build (commit 82a794f),
and ``make signoff NUM_CORES=12`` of commit 82a794f then ran on the same
database with no stage out of date, 04:03 to 04:57 UTC (its sign-off run
ended at 04:34).

4 Filter-update time in RTL simulation
======================================

The specification's budget (section 9.2) was checked against the mended
RTL in a scratch testbench, which is not kept in the repository. It loads
24 random signatures (8 CEM targets, 8 OSP targets, 8 backgrounds) and
BG_COUNT 8, sets LINE_LEN 1,024 and STRIP_LINES 1, and sends strips 0 to 5
of 1,024 pixels whose 60 bands are independent random values, so that no
band is lost. Background slot 16 is loaded again after strip 3, so that
sets 0 and 3 form their OSP filters and sets 1, 2 and 4 do not.
``out_ready`` stays high. It ran with seeds 1 to 3 in Verilator, with the
pixels sent in two ways: ``in_valid`` held high, as in the bench, where the
block set the pace at 481.4 cycles a pixel, and one pixel header at most
every 482 to 1,000 cycles. The seeds changed no cycle count.

============================ ============= ====================== ======================
Case                         Sets          ``in_valid`` held high Paced, 482 to 1,000
============================ ============= ====================== ======================
Last pixel to notice, OSP    0, 3          278,402 to 278,534     275,643 to 275,646
formed
Last pixel to notice, OSP    1, 2, 4       262,152                259,261 to 259,264
not formed
============================ ============= ====================== ======================

The steps, read from the inversion unit's state inside the design (paced
sending), took 990 cycles from the last pixel to the drain (3,747 to 3,879
with ``in_valid`` held high, since the block then takes about six pixels
ahead of correlation), 1,921 for the drain, 225,245 for Gauss-Jordan,
30,106 for CEM, 16,382 for OSP and about 993 from the release to the
commit. The set is committed 4 cycles before its notice. The worst case,
278,534 cycles, exceeds the budget's 276,460 mainly in the wait before the
drain, and leaves 121,466 of the 400,000 cycles allowed. The score values
of this testbench were not checked against the reference model.

5 Results
=========

The sign-off run of ``make signoff`` of commit 82a794f gave::

   SIGNOFF PASS htd: 30 passed; not applicable: frozen, levels, faults, record

with rebuilt 4 of 4, slack 60 of 60, electrical 28 of 28, crossings 14 of
14, gatesim 24 of 24 (the twelve bench runs on the synthesized and final
netlists), mutants 26 of 30 and 16 of 20, and coverage 97.6% of lines and
96.0% of branches. The table compares it with release 1.5 (run r21b).

================================ ==================== ====================
Figure                           r21b (release 1.5)   r23
================================ ==================== ====================
Logic cells (sign-off's count)   63,530               63,372
Placed cells                     84,077               84,653
Cell area                        1,361,284 µm²        1,372,200 µm²
Utilization                      52.7%                52.9%
Setup, func, slow / typ / fast   +0.294 / +2.109 /    +0.119 / +1.904 /
                                 +2.760 ns            +2.652 ns
Hold, slow / typ / fast          +0.049 / +0.040 /    +0.061 / +0.065 /
                                 +0.032 ns            +0.043 ns
Setup, shift, slow               +5.579 ns            +2.289 ns
Power in the virus window        174.3 mW             176.9 mW
IR drop, VDD / VSS               6.98 / 6.73 mV       6.92 / 6.14 mV
Wire length, vias                4.98 m, 573,588      5.15 m, 576,826
================================ ==================== ====================

The worst setup path is again a pixel input into the register-read tag,
``in_data[60]`` to ``u_ingest.reg_rd_tag[6]`` (+0.119 ns), and the worst
hold path an SRAM data input at the fast corner,
``u_inv.inv_wdata[207]`` to ``u_inv3.u_macro`` (+0.043 ns). Setup at the
slow corner lost 0.175 ns against release 1.5. The repair stage had
estimated +0.249 ns on the same database. The cause of the difference
between the two readings was not analysed. The shift mode's worst setup
path is ``rst_n`` into ``u_regs.entry_header[30]`` (+2.289 ns, bounded by
the 8.333 ns reset exception), and ``scan_en`` reaches its last scan enable
with +19.24 ns setup at the slow corner and +0.27 ns hold at the fast
corner, by an OpenSTA query of the final database with the hand-off
parasitics. The slow model gives ``scan_en`` a setup time of 1.31 ns and a
hold time of 1.52 ns. Global routing had no overflow, and band A's and
band B's Metal2 use was 84.6% and 88.6% (``grt_channels.txt``).

The worst drop is VDD 6.92 mV (0.58%) at (416, 798) µm and VSS 6.14 mV
(0.51%) at (613, 801) µm (``scripts/ir_map.py``), both at the top of band B, so about 0.72% and
0.64% at 1.25 times the virus's power. ``make current-density`` reads a
worst ratio of 0.338 (a cell's VDD pin on Metal1) and 0.289 at the
TopMetal2 pins, and passes. ``runs/img/r23_routed.png`` shows the routed
layout and ``runs/img/r23_ir.png`` the IR map.

The floorplan check on the final database reads::

   utilization 52.9% (cells 1372200 um2, macros 1678915 um2, core 5765307 um2)
   spare clusters 105 complete, 1050 spare cells (1.66% of 63410 synthesized logic cells), 315 tie cells
   greatest distance to a spare cluster 145.2 um, from _217315_ (83133 logic cells)
   check_floorplan: floorplan targets met

The own checks of ``make signoff`` passed: scan (8 chains of 1,234 to
1,235 flip-flops, two captures), MBIST (five runs, as in release 1.5),
reset (1,091 cycles, 0 unknown, ``in_ready`` at edge 516), the access
check (3,586 pins) and its planted case, the view check (116 signal pins
with an arc in each model) and, run apart as ``make check-views-fault``,
its two planted cases. The power test (typical corner, standard cells)
read idle 6.95 mW, sustained 116.30 mW and virus 134.35 mW, so idle is
6.0% of sustained (15% allowed) and the virus 1.155 times sustained.

``signoff run signoff/htd.toml --release -j 8 --out build/release/htd``
on the same database, at commit 26bf33a (this record's figures committed),
05:00 to 05:31 UTC, beside a CI dry run, gave::

   SIGNOFF PASS htd: 31 passed; not applicable: frozen, levels, faults

with rebuilt 4 of 4 and record 24 of 24.

6 Open
======

- The register read dropped at an MBIST start (section 2) is not mended.
- No second ``make signoff`` from an empty build folder repeated this
  database.
- The kit's extra DRC rules, the density rules and dynamic IR drop were not
  run on this GDS.
- The scratch testbench of section 4 is not kept, and its score values were
  not checked.
