.. ===========================================================================
.. r24_mbist_access.rst  register accesses kept across MBIST, laid out again
.. ===========================================================================

==================================================================
Run r24: register accesses kept across an MBIST start, new layout
==================================================================

Run r23's design lost a register read or write that the block had taken
just before an MBIST start. The mend changes the reset of six ingest
registers, so the block was laid out again by one ``make signoff`` from a
clean checkout and an empty build folder, and the hand-off views were
rebuilt from that layout.

1 Defect and mend
=================

Interface section 7 interrupts only the input packet in flight at an MBIST
start and keeps pending register replies. A register read is one beat, and
a write whose two beats are taken is not in flight, so every access taken
before ``in_ready`` falls must be handled after the run.

``htd_ingest`` holds a decoded read (``reg_rd_valid``, ``reg_rd_addr``,
``reg_rd_tag``) or write (``reg_wr_valid``, ``reg_wr_addr``,
``reg_wr_data``) until ``htd_regs`` takes it. ``htd_regs`` refuses a read
while its four-entry reply queue is full, and every access while a
BG_COUNT write waits for the library. In state HOLD the MBIST controller
raises the data-path hold as soon as the egress is idle, and the hold keeps
the egress idle, so the queue cannot drain first. The data-path reset then
cleared the access that waited in ``htd_ingest``:

- reads offered back to back fill the reply queue, and the read that waited
  got no reply;
- a LINE_LEN write behind a BG_COUNT write that waited for the library was
  lost, and LINE_LEN kept its old value.

The six registers now take the core reset (commit 425e1d2) on the same
gated clock. The gate's enable resets to open, so that clock runs while the
data path is held, and ``in_ready`` stays low while an access waits, so
the access is handed to ``htd_regs`` after the run ahead of any new beat.
No other register of the data path holds a taken register access: the
reply queue and the waiting BG_COUNT write are in ``htd_regs``, which
already took the core reset. A BG_COUNT write that waits for the library
at the start is applied after the run, to the emptied library, as in r23.
Interface section 7, step 3 and specification section 5.6 now say so, and
integration notes section 11 no longer asks the host to start MBIST with
no read outstanding.

2 Test
======

The bench's ``crossing`` run gained two steps (commit e51bf58), since the
bench already has twelve runs, the most that sign-off allows.

- Writes: with the library held by the filter computation (STATUS bit 10),
  BG_COUNT = 1 and LINE_LEN = 80 are taken, and MBIST group 1 starts 100
  cycles later. After the run LINE_LEN must read 80, BG_COUNT 1 and the
  library version 1.
- Reads: 400 reads of addresses 0x00 to 0x08 offered back to back meet an
  MBIST start 50 to 100 cycles in, twelve times at TCK periods of 80 to
  120 ns. Each reply is compared in order with the reads taken.

On r23's RTL (``htd_ingest.sv`` and ``htd.sv`` of commit 64abe67 under the
new bench) ``signoff run --only bench`` fails the run with six errors::

   ERROR cycle 47659: reply to read of 0x01 (tag 0xc1): expected 0x00000050, got 0x00000002
   ERROR cycle 83018: read tag 0x98 (address 0x07) taken at cycle 77365, before
   in_ready fell at cycle 77366 for the MBIST start at cycle 77361, has no reply; next reply tag 0x99

and four more lost reads, so five of the twelve starts lose one. With the
mend all twelve runs pass (16 of 16 items). The BG_COUNT and version
checks pass on both RTLs, since only the write behind BG_COUNT was lost.
Which starts lose a read depends on their phase against ``in_ready``, which
is high about one cycle in three while replies leave, so a change to the
earlier steps of the run can move that count. The run takes about 135,000
cycles and 1.3 s in Verilator, against 0.3 s before.

3 Flow runs
===========

Both runs used ``NUM_CORES=12`` in a fresh checkout whose build folder
began empty.

The first, r24a, was ``make signoff`` of commit e51bf58 (the mend, the
bench steps and the documents), 07:04 to 08:51 UTC. Global routing had no
overflow, and detailed routing ended with no violation. Its repair stage
read::

   [INFO FLW-0960] --- round 1, routed as it stands
   [INFO FLW-0961] slow: setup 0.158 ns, hold -0.132 ns
   [INFO FLW-0966] round 1: 174 cells new, resized or moved; 83363 nets to route again
   [INFO FLW-0960] --- after the last round
   [INFO FLW-0961] slow: setup 0.310 ns, hold 0.042 ns
   [INFO FLW-0961] typ: setup 2.085 ns, hold 0.037 ns
   [INFO FLW-0961] fast: setup 2.778 ns, hold 0.025 ns
   [INFO FLW-0989] worst slack 0.025 ns and TNS 0.000 ns after the repair, against -0.132 ns and -0.284 ns before: the repair is kept

and its second pass found no misses left.

and its sign-off run, 08:14 to 08:30, gave::

   SIGNOFF FAIL htd (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

with ``rebuilt`` 1 of 4: the abstract was unchanged, and the three timing
models differed from r23's in about 500 entries each (``htd/clk/timing/
cell_rise/values (1.42549 against 1.47251)`` in the slow one), as expected
for a new layout. Every own check passed, and every planted failure
failed. The models of r24a were committed (commit 4237ef0).

The second, r24, is ``make signoff`` of commit 4237ef0, from 08:31 UTC.
Its final DEF equals r24a's, apart from the checkout path in source
attributes, and its sign-off run, 09:51 to 10:20 UTC, gave::

   SIGNOFF PASS htd: 30 passed; not applicable: frozen, levels, faults, record

with rebuilt 4 of 4 and every figure equal to r24a's. The database thus
repeats from an empty build folder in another checkout. The whole
``make signoff`` ended at 10:50 UTC with every own check passed and every
planted failure failed; ``make check-views-fault``, run apart, rejected
both planted views.

``signoff run signoff/htd.toml --release -j 8 --out build/release/htd`` on
the same database, at commit d1f0cf9 (this record's figures committed),
10:21 to 10:51 UTC, gave::

   SIGNOFF PASS htd: 31 passed; not applicable: frozen, levels, faults

with rebuilt 4 of 4 and record 24 of 24.

4 Filter-update time in RTL simulation
======================================

The maxima of specification sections 1.1 and 9.2 were measured again, on
the mended RTL, for a set whose strip is the last before the input stops.
The scratch testbench of run r23 (not kept in the repository) gained two
options: the input ends with a few pixels of a new strip after the last
full strip, and the reload of background slot 16 can fall after a given
pixel of a strip. The count now runs from the clock edge that takes the
last beat of the strip's last pixel to the edge after which ``out_valid``
is high with the notice's header, one cycle less than r23's count, which
ended at the edge that took the header. Strips are one line of 1,024
full-rank random pixels, with 16 targets and eight backgrounds loaded and
``in_valid`` held high until the input ends. The table gives the cycles in
Verilator.

================================================ ======== ======= ===========
Case                                             Seeds    Set     Cycles
================================================ ======== ======= ===========
Strips 0 to 5, reload after strip 3 (r23's case) 1        0, 3    278,401,
                                                                  278,533
                                                          1, 2, 4 262,151
Strips 0 to 3, then 2, 8, 50 or 500 pixels       1 to 3   0       278,401
                                                          1, 2    262,151
                                                          3       262,153
Strips 0 to 2, reload after pixel 700, 800, 900, 1 to 3   2       278,535
1,000 or 1,020 of strip 2, then 2, 8 or 50
pixels
Strips 0 to 3, reload after strip 2, then 2      1        2       278,533
pixels                                                    3       262,153
================================================ ======== ======= ===========

The set written after the input stops takes two cycles more. The inversion
unit's states, read inside the design, reach the coefficient writes at the
same cycle as with the input held, and the notice state two cycles later.
The cause of those two cycles was not traced. The maxima are therefore 278,535 cycles with OSP and 262,153
without, which leave 121,465 of the 400,000 allowed. With a single pixel
after the last strip the set is not written, since scoring of the next
strip waits for the pixel's pair (specification section 3).

5 Results
=========

The table compares r24 with r23. Setup and hold are sign-off's figures in
func mode; shift mode reads the same hold.

================================ ==================== ====================
Figure                           r23                  r24
================================ ==================== ====================
Logic cells (sign-off's count)   63,372               63,430
Synthesized logic cells          63,410               63,460
Placed cells                     84,653               84,646
Cell area                        1,372,200 µm²        1,369,094 µm²
Utilization                      52.9%                52.9%
Setup, func, slow / typ / fast   +0.119 / +1.904 /    +0.310 / +1.957 /
                                 +2.652 ns            +2.686 ns
Hold, slow / typ / fast          +0.061 / +0.065 /    +0.042 / +0.037 /
                                 +0.043 ns            +0.025 ns
Setup, shift, slow               +2.289 ns            +3.327 ns
Power in the virus window        176.9 mW             175.7 mW
IR drop, VDD / VSS               6.92 / 6.14 mV       6.62 / 6.05 mV
Current density, worst           0.338                0.287
Wire length, vias                5.15 m, 576,826      5.10 m, 576,498
================================ ==================== ====================

The worst setup path at the slow corner is the FMA's stage 3 to 4,
``u_inv.u_fma.s3_magnitude[42]`` to ``u_inv.u_fma.s4_sticky`` (+0.310 ns),
and sign-off's figure equals the repair stage's. The worst hold path is an
SRAM data input, ``u_inv.inv_wdata[15]`` to ``u_inv0.u_macro`` at the fast
corner (+0.025 ns) and ``u_corr.g_lane[2].u_lane.write_data[22]`` to
``u_corr2.u_macro`` at the slow corner (+0.042 ns). In shift mode
``scan_en`` has +19.24 ns of setup slack at the slow corner and +0.25 ns of
hold slack at the fast corner, by an OpenSTA query of the final database
with the sign-off parasitics; the slow model gives it a setup time of
1.36 ns and a hold time of 1.53 ns. Global routing had no overflow, and
band A's and band B's Metal2 use was 84.4% and 88.5%
(``grt_channels.txt``).

The worst drop is VDD 6.62 mV (0.55%) at (694, 798) µm and VSS 6.05 mV
(0.50%) at (548, 794) µm (``scripts/ir_map.py``), so about 0.69% and 0.63%
at 1.25 times the virus's power. ``make current-density`` reads a worst
ratio of 0.287, at the VSS TopMetal2 pin (45.85 mA), and passes. Read per
µm² of cut area, the worst via would reach 1.017 (Via4 onto a macro pin).
``runs/img/r24_routed.png`` shows the routed layout and
``runs/img/r24_ir.png`` the IR map.

The floorplan check on the final database reads::

   utilization 52.9% (cells 1369094 um2, macros 1678915 um2, core 5765307 um2)
   spare clusters 105 complete, 1050 spare cells (1.65% of 63460 synthesized logic cells), 315 tie cells
   greatest distance to a spare cluster 145.1 um, from _227599_ (83058 logic cells)
   check_floorplan: floorplan targets met

The own checks passed: scan (8 chains of 1,234 to 1,235 flip-flops, two
captures), MBIST (five runs), reset (1,091 cycles, 0 unknown, ``in_ready``
at edge 516), the access check (3,586 pins) and its planted case, and the
view check (116 signal pins with an arc in each model). The power test
(typical corner, standard cells) read idle 6.66 mW, sustained 115.42 mW
and virus 133.18 mW, so idle is 5.8% of sustained (15% allowed) and the
virus 1.154 times sustained.

6 Open
======

- The kit's extra DRC rules, the density rules and dynamic IR drop were not
  run on this GDS.
- The scratch testbench of section 4 is not kept, and its score values were
  not checked.
- The bench's count of starts that lose a read on r23's RTL (five of
  twelve) depends on the phase of each start, and earlier steps of the run
  can move it.
- Run r23's difference between the repair stage's setup reading and
  sign-off's was not analysed; in r24 the two are equal.
