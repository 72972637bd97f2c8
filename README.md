# htd: hyperspectral target detector

The htd block scores every pixel of a pushbroom hyperspectral sensor against
16 spectral filters: eight constrained energy minimization (CEM) filters that
it forms itself from each strip's autocorrelation matrix, and eight
orthogonal subspace projection (OSP) filters that annihilate up to eight
loaded background signatures. Pixels have 60 signed 16-bit bands. The block
is written in SystemVerilog and implemented flat in the IHP SG13G2 kit at
120 MHz with 15 kit SRAMs, through OpenROAD-flow-scripts and its own Tcl.

![Routed layout](runs/img/r25_routed.png)

The routed layout above (run r25) shows the four macro rows:
the inversion memories on top, the library, correlation and coefficient
memories below, with the FMA and inversion sequencer in the upper logic
band and ingest, correlation and scoring in the lower one. Supply nets are
hidden.

## Status

The block is **signed off** with the code, flow and views of commit
96b1317 (run r25, runs/r25_antenna_rings.rst). Run r25 mends two faults of
run r24's GDS that sign-off does not check: four nets into SRAM pins broke
the kit's antenna rule once the SRAMs' own wire and gates were counted
(up to 261 against 200), and the two supply rings stood 2 µm apart where
the kit's recommended rule TM2.bR wants 5 µm. The flow now puts an antenna
diode in front of every SRAM input pin and beside every input that an SRAM
output drives, before global routing, and the rings stand 5 µm apart.
`make layout-checks` runs both rules on the final GDS: the kit's top-metal
tables with their recommended rules, and a stricter copy of the kit's
antenna deck; both pass, and both fail on their planted cases. The RTL is
unchanged.

The sign-off run is `make signoff NUM_CORES=12` of commit 96b1317,
12:44 to 13:25 UTC on 2026-12-26, in the build folder of run r25: every
layout stage was up to date, so the views, the sign-off run (SIGNOFF PASS,
30 passed, among them rebuilt 4 of 4), the own checks and the layout checks
ran again on the database that run r25's first pass had built (commit
1925671; the build folder began empty at 08:44 for commit d687adb, and the
repair stage ran again at 11:05 for commit 1925671, the only stage whose
inputs changed). Every figure of that first pass's sign-off run equals the
second's. Its `current-density-wrong` target failed, since its planted case
still named r24's ring; with the case moved to the new ring
(`make current-density-wrong`, 13:26 UTC) it passes. `signoff run
signoff/htd.toml --release -j 6 --out build/release/htd` on the same
database, at commit c4eb89a, 13:32 to 14:01 UTC, gave SIGNOFF PASS (31
passed, among them rebuilt 4 of 4 and record 24 of 24). No from-empty
rebuild with the new views was run. Later commits change
the documents, the planted case of `make current-density-wrong`, picture
targets and comments of `flow/eco.tcl`, none of which the layout reads;
the comment change makes the repair stage's stamp, and so the stage, run
again in a build folder of r25. Release 1.5 (tag
`v1.5`) is described below. `make revision-eco` (run r22) ran at commit
7a59d44 on release 1.5's database and is outside `make signoff` and CI.

The design is one flat level, so there is no hierarchy to time flat. The
RTL changed six times since its freeze at d931a49: commit c04947a (INV's
coefficient queue, design review finding T1), commit ee6aa3d (a converter
for each LIB lane, P1), release 1.3 (findings P2 to P4), release 1.5,
whose revision wrapper `htd_revision` feeds the ID register's bits [7:0]
and the IDCODE's bits [31:28] (proved equal to release 1.4's read paths),
commit c777e77, the four mends of run r23, and commit 425e1d2, the
ingest mend of run r24. Run r25 changed the flow alone.

The table gives each target of the specification against what has been
measured, and the run that measured it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C) | 120 MHz, slack ≥ 0 | func and mbist +0.237 ns, TNS 0; typical +2.007 ns, fast +2.727 ns; shift +3.261 ns slow | r25 sign-off |
| Hold, every corner | slack ≥ 0 | +0.054 ns slow, +0.028 ns typical, +0.016 ns fast, in every mode | r25 sign-off |
| TCK | 12.5 MHz | met in every mode and corner | r25 sign-off |
| Scan shift | 25 MHz | met; eight chains of 1,234 to 1,235 flops, shifted on the final netlist; `scan_en` timed in shift mode (r24's query: +19.24 ns setup at slow, +0.25 ns hold at fast; not repeated on r25) | r25, `tests/scan` |
| Pixel period (`pixel_cycles`) | ≤ 520 cycles | 482 | bench `+test=sustained` |
| Filter update (`filter_latency_cycles`) | ≤ 400,000 cycles | 273,176 | bench `+test=sustained` |
| Outline | 3:2, 53% utilization; die area 5.90 to 6.07 mm², aspect 1.48 to 1.52 | die 3,016.32 × 2,010.96 µm (6.066 mm², aspect 1.500), core 2,955.84 × 1,950.48 µm, 53.3% routed | r25 |
| Placed cells | about 31,000 (estimate) | 63,430 logic cells synthesized (flat, sign-off's count), 89,237 placed with tree, repair, 4,449 antenna diodes and the 1,365 spare and tie cells, see the specification, section 5 | r25 sign-off |
| Static IR drop at 1.25 × virus power | ≤ 2% a rail (1.6% at virus power) | VDD 6.68 mV (0.56%), VSS 6.08 mV (0.51%) at the virus run's power (typical corner), so about 0.70% and 0.63% at 1.25 times; no hot spot | r25 sign-off |
| Current density at 1.25 × virus power | within the kit's DC limits (technology LEF) | worst 0.310 of the limit, in a cell's VSS pin on Metal1; a VDD followpin 0.294, the VSS TopMetal2 pin 0.287 (45.89 mA); specification, section 8.6 | r25, `make current-density` |
| Idle standard-cell power | ≤ 15% of sustained | 5.8% of sustained (6.67 of 115.53 mW, standard cells) | r25, `tests/power` |
| Virus power | above sustained | 1.154 times sustained (133.30 of 115.53 mW, standard cells) | r25, `tests/power` |
| DRC, LVS | clean | DRC: kit deck clean (590 rules); the kit's TopVia1, TopMetal1, TopVia2 and TopMetal2 tables with their recommended rules clean (TM2.bR among them); the strict antenna deck clean (0 markers of 31 rules); routing check clean; LVS clean; the kit's 272 extra rules were not run on this layout | r25 sign-off, `make layout-checks` |
| Spare cells (ECO readiness) | every logic cell within 150 µm of a complete cluster; at most 2% of the synthesized logic cells | 105 clusters; greatest distance 145.1 µm from a logic cell, 146.5 µm from any row site; 1,050 spare cells, 1.65% of 63,460, and 315 tie cells (2.15% with them) | r25, floorplan check |

## Sign-off

The sign-off run of run r25's second `make signoff` (`signoff run
signoff/htd.toml --record`, figures in `runs/signoff.csv`) gave SIGNOFF
PASS with these results by check.

| Check | Verdict | Figure or cause |
|---|---|---|
| lock, design, size, structure, rtl, equiv, crossings | pass | crossings 14 of 14, the core reset into the TAP's done synchronizer among them |
| bench | pass | twelve runs and their figures, 16 of 16 items |
| coverage | pass | 97.6% of lines, 96.0% of branches |
| mutants | pass | 26 of 30 over all modules (85% needed), 16 of 20 in control logic (70% needed) |
| gatesim | pass | every run on the synthesized and final netlists, from random and all-ones starts, 24 of 24 items |
| placement, macros, grid, antenna, routing | pass | no routing marker, open or short |
| power | pass | 175.9 mW in the virus window (typical corner), 100% of 281,692 pins annotated |
| ir | pass | 0.56% on VDD, 0.51% on VSS (limit 1.6%) |
| drc, lvs | pass | kit deck clean (590 rules); 13 of 13 LVS items |
| slack, clocks, corners, parasitics, sdc, constrained, exceptions | pass | setup +0.237 ns and hold +0.016 ns at worst |
| electrical | pass | 28 of 28; worst at slow: SRAM input slew `u_corr0.u_macro/A_DIN[11]` 0.494 ns against 0.595 ns, SRAM output `u_corr0.u_macro/A_DOUT[5]` 51.2 fF against 64 fF, fanout 7 against 8 (sign-off counts no diode); every timed port meets a buffer |
| rebuilt | pass | 4 of 4: the committed abstract and timing models equal those built from this layout |
| goals | pass | 6 of 6: `pixel_cycles` 482, `filter_latency_cycles` 273,176, die area 6,065,699 µm², `die_aspect` 1.4999 |
| record | written | 22 figures |

Worst slack by mode and corner (ns), with the worst path's ends, from the
sign-off report:

| Mode | Corner | Setup | Worst setup path | Hold |
|---|---|---|---|---|
| func, mbist | slow | +0.237 | `in_data[52]` to `u_ingest.in_ready` | +0.054 |
| func, mbist | typ | +2.007 | `in_data[52]` to `u_ingest.in_ready` | +0.028 |
| func, mbist | fast | +2.727 | `out_ready` to `u_egress.out_data[11]` | +0.016 |
| shift | slow | +3.261 | `rst_n` to `u_inv.order[3]` | +0.054 |
| shift | typ | +5.213 | `rst_n` to `u_inv.order[1]` | +0.028 |
| shift | fast | +6.305 | as shift typ | +0.016 |

TNS is 0 in every mode and corner. The worst setup path at the slow corner
starts at an input port, whose 3.3 ns input budget it carries, and passes a
hold delay cell (`hold35639`, 0.665 ns) ahead of the ingest logic; the
FMA's stage 3 to 4, r24's worst path, is no longer first. The worst hold
path ends at an SRAM address input, `u_inv0.u_macro/A_ADDR[4]` from
`u_inv.inv_addr[4]`, at every corner. The shift mode's setup paths from
`rst_n` are bounded by the 8.333 ns reset exception.

The project's own checks ran on the same final netlist and layout, in
run r25's second `make signoff`, except where the row names another run.

| Check | Command | Result |
|---|---|---|
| Scan shift and capture through every chain | `make -C tests/scan check` | pass: 8 chains of 1,234 to 1,235 flops, two captures; 105 spare flip-flops off the chains with their clock tied |
| MBIST on good and faulted SRAM models | `make -C tests/mbist check` | pass: 5 runs; all 15 macros clean twice, the inverted compare fails all 15, a stuck-at-1 (macro 13, word 333, bit 11) and a stuck-at-0 (macro 0, word 77, bit 5) found |
| Four-state reset (Icarus) | `make -C tests/reset check` | pass: 1,091 cycles checked, 0 unknown, `in_ready` high 516 edges after each release (with `in_valid` offered), IDCODE 0x14854001 read at power-on |
| Idle, sustained and virus standard-cell power | `make -C tests/power check` | pass: idle 5.8% of sustained, virus 1.154 times sustained, 98.4% of the pins annotated (the diodes' pins are not) |
| Utilization, floorplan and spare clusters | floorplan check on the final database | 53.3% (53 ± 3% allowed), 105 complete clusters, 145.1 µm from a logic cell and 146.5 µm from a row site at most, floorplan targets met |
| Access points of spare and revision pins | `make check-spare-access` | pass: 3,586 pins of 1,365 spare and 16 revision cells, 1,163 of them open |
| Kit top-metal rules with the recommended rules | `make top-metal-drc` | pass: 0 markers of 13 rules (TV1, TM1, TV2, TM2, TM2.bR among them); `make top-metal-drc-wrong`, a TopMetal2 line 2 µm beside the ring, gives one TM2.bR marker |
| Strict antenna deck | `make antenna-strict` | pass: 0 markers of 31 rules, SRAM wire and gates counted; `make antenna-strict-wrong`, the same GDS without its 4,449 diodes, gives 635 markers, up to 569.5 on Metal4 under `u_inv2.u_macro` (about half an hour each) |
| IR map | `scripts/ir_map.py` on the sign-off output | `runs/img/r25_ir.png`: worst VDD 6.68 mV at (539, 798) µm, VSS 6.08 mV at (548, 794) µm, no region over the 19.2 mV criterion |
| Current density at 1.25 times the virus | `make current-density` on the sign-off IR output | pass: worst 0.310 of the limit (a cell's VSS pin on Metal1), 0.294 in a VDD followpin, 0.287 in the VSS TopMetal2 pin; pins carry 146.54 mA (VDD) and 146.55 mA (VSS) against 146.67 mA from the power; `make current-density-wrong` passed at 13:26 UTC, once its planted ring was moved to r25's |
| Hand-off views | `make check-views` | pass: all 13 views load and match the ports of `htd`, and every signal pin of each timing model but `test_mode` and `scan_out` has an arc (116 pins); `make check-views-fault` plants a lost pin and a `scan_en` without arcs (not run on r25) |
| LIB sample converter, all 65,536 samples | `make -C tests/conv check` | pass: every value equals the model's conversion (in CI) |
| FMA near the ends of the exponent range | `make -C tests/fma check` | pass: 200,000 vectors equal the model's FMA (in CI) |
| Equivalence of RTL changes | `make -C tests/equiv check` | pass: FMA stage 5 (9,686 points), the elimination test (14,915), the ID register (666) and the IDCODE equal the earlier RTL (in CI) |
| Revision rewired | `make -C tests/revision check` | pass: ID 0x48544401 and IDCODE 0x14854001 as built, 0x4854445A and 0xA4854001 with five bits rewired (in CI) |
| Hot-spot stage on two regions | `make -C tests/hotspot check` | pass: a strap and complete via stacks for each net in each region, 1.64 µm or more to the other net (in CI) |

Each own check has a `check-wrong` target (the floorplan check a fault
case in `make`) that plants a bad input and passes only when the check fails.

## Run r25

Run r25 adds antenna diodes at the SRAMs' pins and sets the supply rings
5 µm apart (runs/r25_antenna_rings.rst). The table gives its runs, all on
12 threads in one checkout.

| Run | Commit | Verdict |
|---|---|---|
| r25a: `make signoff` from an empty build folder, from 08:44 UTC | d687adb | stopped in the repair stage: both passes dropped their round (setup -0.184 ns once routed, after `repair_design` split nets counting their diodes), leaving hold at -0.145 ns |
| r25b: the repair stage again, from 10:31 UTC | bd8cbef | stopped: with every diode off its net for `repair_design`, hold was repaired on estimates and read -0.119 ns once routed |
| r25, first pass: the repair stage again, then views, sign-off and own checks, 11:05 to 12:44 UTC (sign-off run 12:13 to 12:41) | 1925671 | SIGNOFF FAIL: 29 passed; rebuilt failed (0 of 4), since the committed views were r24's; the new views committed in 165a051; stopped during the power test |
| r25: `make signoff` in the same build folder, 12:44 to 13:25 UTC | 96b1317 | SIGNOFF PASS: 30 passed, among them rebuilt (4 of 4); not applicable: frozen, levels, faults, record; every figure equal to the first pass's; own and layout checks passed, and every planted failure failed but `current-density-wrong`, whose case named r24's ring (passed at 13:26 once moved) |
| r25: `signoff run signoff/htd.toml --release -j 6 --out build/release/htd`, on the same database, 13:32 to 14:01 UTC | c4eb89a | SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults |

The table compares run r25 with run r24.

| Figure | Run r24 | Run r25 |
|---|---|---|
| Setup at slow / typical / fast, func | +0.310 / +1.957 / +2.686 ns | +0.237 / +2.007 / +2.727 ns |
| Hold at slow / typical / fast | +0.042 / +0.037 / +0.025 ns | +0.054 / +0.028 / +0.016 ns |
| Logic cells / placed cells | 63,430 / 84,646 | 63,430 / 89,237 |
| Antenna diodes | not counted | 4,449 (4,246 at the SRAMs' pins) |
| Cell area / utilization | 1,369,094 µm² / 52.9% | 1,395,373 µm² / 53.3% |
| Power in the virus window | 175.7 mW | 175.9 mW |
| IR drop VDD / VSS | 6.62 / 6.05 mV | 6.68 / 6.08 mV |
| Current density, worst | 0.287 | 0.310 |
| Strict antenna deck, markers | not run (4 nets reported, up to 261) | 0 |
| TM2.bR markers | 2 reported | 0 |
| Global routing overflow | 0 | 0 |

![Antenna diodes in front of INV2's pins](runs/img/r25_diodes.png)

The picture (`make diode-image`) shows INV2's south edge at the top, its
10 µm halo, and the flow's diodes (highlighted) in the first row below it.

## Run r24

Run r24 mends the loss of a register access at an MBIST start
(runs/r24_mbist_access.rst). The table gives its sign-off runs.

| Run | Commit | Verdict |
|---|---|---|
| r24a: `make signoff NUM_CORES=12` from an empty build folder in a fresh checkout, 07:04 to 08:51 UTC (sign-off run to 08:30) | e51bf58 | SIGNOFF FAIL: 29 passed; rebuilt failed (1 of 4), since the committed timing models were r23's; own checks passed; the new models committed in 4237ef0 |
| r24: `make signoff NUM_CORES=12` from an empty build folder in a fresh checkout, 08:31 to 10:50 UTC (sign-off run 09:51 to 10:20) | 4237ef0 | SIGNOFF PASS: 30 passed, among them rebuilt (4 of 4); not applicable: frozen, levels, faults, record; every figure equal to r24a's; own checks passed, and every planted failure failed |
| r24: `signoff run signoff/htd.toml --release -j 8 --out build/release/htd`, on the same database, 10:21 to 10:51 UTC | d1f0cf9 | SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults |

The table compares run r24 with run r23.

| Figure | Run r23 | Run r24 |
|---|---|---|
| Setup at slow / typical / fast, func | +0.119 / +1.904 / +2.652 ns | +0.310 / +1.957 / +2.686 ns |
| Hold at slow / typical / fast | +0.061 / +0.065 / +0.043 ns | +0.042 / +0.037 / +0.025 ns |
| Logic cells / placed cells | 63,372 / 84,653 | 63,430 / 84,646 |
| Cell area / utilization | 1,372,200 µm² / 52.9% | 1,369,094 µm² / 52.9% |
| Power in the virus window | 176.9 mW | 175.7 mW |
| IR drop VDD / VSS | 6.92 / 6.14 mV | 6.62 / 6.05 mV |
| Current density, worst | 0.338 | 0.287 |
| Global routing overflow; band A / B Metal2 use | 0; 84.6% / 88.6% | 0; 84.4% / 88.5% |

## Run r23

Run r23 mends the defects of release 1.5 (runs/r23_defect_mends.rst). The
table gives its sign-off runs.

| Run | Commit | Verdict |
|---|---|---|
| `make signoff NUM_CORES=12`, from floorplan on after two stops for the SDC (record, section 3), to 02:34 UTC | 6246650 (checkout moved to 2814126 before its sign-off run) | SIGNOFF FAIL: 28 passed; electrical failed (`scan_en` met logic beside its port buffer) and rebuilt failed (the layout's new timing models) |
| `make views NUM_CORES=12` from the scan stage, 02:35 to 04:02 UTC | fda634e | views built; their timing models committed in 82a794f |
| `make signoff NUM_CORES=12`, no stage out of date, 04:03 to 04:57 UTC (sign-off run to 04:34) | 82a794f | SIGNOFF PASS: 30 passed, among them rebuilt (4 of 4); not applicable: frozen, levels, faults, record; own checks passed |
| `signoff run signoff/htd.toml --release -j 8 --out build/release/htd`, on the same database, 05:00 to 05:31 UTC, beside a CI dry run | 26bf33a | SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults |

The table compares run r23 with release 1.5.

| Figure | Release 1.5 (r21b, r21c) | Run r23 |
|---|---|---|
| Setup at slow / typical / fast, func | +0.294 / +2.109 / +2.760 ns | +0.119 / +1.904 / +2.652 ns |
| Hold at slow / typical / fast | +0.049 / +0.040 / +0.032 ns | +0.061 / +0.065 / +0.043 ns |
| Logic cells / placed cells | 63,530 / 84,077 | 63,372 / 84,653 |
| Cell area / utilization | 1,361,284 µm² / 52.7% | 1,372,200 µm² / 52.9% |
| Power in the virus window | 174.3 mW | 176.9 mW |
| IR drop VDD / VSS | 6.98 / 6.73 mV | 6.92 / 6.14 mV |
| Global routing overflow; band A / B Metal2 use | 0; 84.3% / 88.2% | 0; 84.6% / 88.6% |
| Bench runs | 9 | 12 |

## Release 1.5

Release 1.5 is commit e306a20, tagged `v1.5`, whose code, flow, constraints
and views are commit 6584c83's. The table compares it with release 1.4, both
from their sign-off runs (runs/r21_eco_readiness.rst, section 3).

| Figure | Release 1.4 (r20) | Release 1.5 (r21b, r21c) |
|---|---|---|
| Setup at slow / typical / fast, func | +0.276 / +1.885 / +2.612 ns | +0.294 / +2.109 / +2.760 ns |
| Hold at slow / typical / fast | +0.061 / +0.034 / +0.018 ns | +0.049 / +0.040 / +0.032 ns |
| Logic cells / placed cells | 63,335 / 83,158 | 63,530 / 84,077 |
| Spare cells / their tie cells | none | 1,050 / 315, in 105 clusters |
| Cell area / utilization | 1,355,139 µm² / 52.6% | 1,361,284 µm² / 52.7% |
| Power in the virus window / leakage | 176.9 / 0.0227 mW | 174.3 / 0.0226 mW |
| IR drop VDD / VSS | 6.90 / 6.36 mV | 6.98 / 6.73 mV |
| Global routing overflow; band A / B Metal2 use | 0; 84.8% / 88.6% | 0; 84.3% / 88.2% |

| Run | Commit | Verdict |
|---|---|---|
| r21b: `make signoff NUM_CORES=12` from an empty build folder, 08:15 to 10:05 UTC | b7f0c9d | sign-off run SIGNOFF PASS: 30 passed; not applicable: frozen, levels, faults, record; the scan test failed on the spare flip-flops, and the MBIST, reset and power tests did not run |
| r21b: `make signoff NUM_CORES=12` in the same build folder, no stage rebuilt | 6584c83 | no verdict: the kernel stopped its sign-off run for lack of memory after 1,215 s, beside the release run below (26 checks had passed); the scan, MBIST, reset and power tests, the IR map, the current-density check and every planted failure passed |
| r21b: `signoff run signoff/htd.toml --release -j 6 --out build/release/htd`, on the same database | 6584c83 | SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults |
| r21c: `make signoff NUM_CORES=12` from an empty build folder in a fresh checkout, 14:40 to 16:47 UTC | dfae7e1 (code of 6584c83) | SIGNOFF PASS: 30 passed; not applicable: frozen, levels, faults, record; the figures equal r21b's; scan, MBIST, reset, power, floorplan, access, views, IR map and current density passed, and every planted failure failed |
| r21c: `signoff run signoff/htd.toml --release -j 12 --out build/release/htd`, on the same database, 16:47 to 17:14 UTC | dfae7e1 | SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults |

## Release 1.4

Release 1.4 is the commit tagged `v1.4`, whose code, flow, constraints and
views are commit a22f3ed's; the commits between them change only documents
and run records. The block is signed off there. Its layout is release 1.3's, rebuilt by run r20's `make signoff
NUM_CORES=12` of commit a22f3ed from an empty build folder; the hand-off
views are unchanged. What release 1.4 adds is the power-integrity hand-off
around that layout:

- the supply grid's current density at 1.25 times the virus's power,
  judged by an own check of `make signoff` (specification, section 8.6;
  integration notes, section 4.4): worst ratio 0.450 of the limit, inside
  a cell's supply finger, and 0.289 at the TopMetal2 pins;
- the hot-spot stage shown to work on two planted regions (run r19), after
  a test of the stage found and fixed two defects (design review, findings
  H1 and H2);
- the kit's extra DRC rules run to their end on r18b's GDS, of the same
  layout, with no other sign-off run beside them until their last part:
  all 272 rules, 0 markers (run r20, section 3);
- the equivalence proofs of release 1.3's RTL change as `make -C
  tests/equiv check`, in CI.

| Run | Commit | Verdict |
|---|---|---|
| `make signoff NUM_CORES=12` (its `signoff run --record`), 02:53 to 04:42 UTC | a22f3ed | SIGNOFF PASS: 30 passed; not applicable: frozen, levels, faults, record; own checks and current density pass |
| `signoff run signoff/htd.toml --release -j 12 --out build/release/htd`, 04:44 to 05:10 UTC, beside run r19's sign-off checks | a22f3ed | SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults |

An earlier `make signoff` of commit eccc29d (the same stages and checks)
was killed before its end and gave no verdict (run r20, section 4). Every figure of the release 1.3 table below holds for release 1.4 too.

## Release 1.3

Release 1.3 is commit 596542c, tagged `v1.3`, and the block was signed off there.
Its layout is run r18b's final database, built by one `make signoff
NUM_CORES=12` of commit 263e91d (9f813b5 on main) from an empty build
folder. The abstract
is unchanged since release 1.0; the three timing models under `views/` are
this layout's, first built by run r18 and committed before r18b.

| Run | Commit | Verdict |
|---|---|---|
| `make signoff NUM_CORES=12` (its `signoff run --record`) | 263e91d (9f813b5 on main) | SIGNOFF PASS: 30 passed; not applicable: frozen, levels, faults, record |
| `signoff run signoff/htd.toml --release` (12 threads, beside the end of the extra-rule DRC of release 1.2) | 263e91d (9f813b5 on main) | SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults |

The table compares release 1.3 with release 1.2, both from their sign-off
runs.

| Figure | Release 1.2 (r17) | Release 1.3 (r18b) |
|---|---|---|
| Setup at slow, func and mbist | +0.069 ns, `u_library.zero_q2` to `u_inv.operand_a[19]` | +0.276 ns, `u_score.coef_ready` to `u_inv.inv_addr[27]` |
| Setup at typical / fast | +2.106 / +2.755 ns | +1.885 / +2.612 ns |
| Hold at slow / typical / fast | +0.047 / +0.023 / +0.013 ns | +0.061 / +0.034 / +0.018 ns |
| TNS, every mode and corner | 0 | 0 |
| Logic cells / placed cells | 63,460 / 83,971 | 63,335 / 83,158 |
| Utilization | 52.8% | 52.6% |
| Power in the virus window | 174.6 mW | 176.9 mW |
| IR drop VDD / VSS | 6.72 / 6.09 mV | 6.90 / 6.36 mV |
| Idle / virus against sustained | 6.0% / 1.158 | 5.8% / 1.154 |
| Mutants, all / control | 27 of 30 / 17 of 20 | 26 of 30 / 17 of 20 |
| `pixel_cycles` / `filter_latency_cycles` | 482 / 273,176 | 482 / 273,176 |

The die is unchanged, 3,016.32 × 2,010.96 µm. The kit's extra DRC rules
ran on release 1.2's GDS only.

## Release 1.2

Release 1.2 is commit 4db5cf0, tagged `v1.2`, and the block was signed off there.
Its layout is run r17's final database, built by one `make signoff
NUM_CORES=12` of commit 0973ce9 from an empty build folder; the abstract and
the three timing models under `views/` are that layout's (committed for
release 1.1 from the identical layout of run r16).

| Run | Commit | Verdict |
|---|---|---|
| `make signoff NUM_CORES=12` (its `signoff run --record`) | 0973ce9 | SIGNOFF PASS: 30 passed; not applicable: frozen, levels, faults, record |
| `signoff run signoff/htd.toml --release` (12 threads, no other sign-off run active) | 0973ce9 | SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults |
| `signoff run signoff/htd_extra_drc.toml --only drc` (the kit's extra rules) | 0973ce9 (run r17's GDS) | not finished: the 4 parts holding 91 rules (latch-up LU.a, LU.d, LU.d1 and 88 metal and via rules) found 0 markers; the 2 parts holding LU.c, LU.c1 and 179 front-end rules had not ended after 2 h 35 min |

Against release 1.1 the layout is unchanged. What changed is the locked
goal `die_aspect`, which now names figures that sign-off measures, so the
item that stopped releases 1.0 and 1.1 passes at 1.4999.

## Release 1.1

Release 1.1 is commit 3496efa, tagged `v1.1`. Its layout is run r16's final
database (the flow of commit ec0de5a, whose synthesis repeats), its
hand-off views are built by `make views` from that database, and the
abstract and the three timing models are committed under `views/`.

The block is **not signed off**. The sign-off runs on r16's database give
its verdicts:

| Run | Commit | Verdict |
|---|---|---|
| `make signoff` (`signoff run --record`) | ec0de5a | SIGNOFF FAIL: 28 passed; rebuilt failed, since the committed models were r14's; goals open |
| `signoff run --only rebuilt` | a087f39 | 4 of 4 passed on r16's committed models |
| `signoff run --release` | a087f39 | SIGNOFF FAIL: 30 passed, among them rebuilt (4 of 4) and record (23 of 23); goals failed (`die_aspect` only) |

The one item that stops the release is the locked goal `die_aspect`, as
for release 1.0: sign-off measures `die_width_um` and `die_height_um` but
no `width_um` or `height_um`, so the item errors on any layout, and a
release run allows no open item. The die is 3,016.32 × 2,010.96 µm, an
aspect of 1.500, inside the goal's 1.48 to 1.52, and its area goal is met.
Every other check of the release run passed, with the figures of the
Sign-off section.

## Release 1.0

Release 1.0 is commit 72bcb58, tagged `v1.0`, from run r14's final database
(commit 413be58's flow and RTL). A clean `make signoff` of that commit
does not always rebuild that database, since its synthesis was not
repeatable (run r15). Its sign-off runs on commit 23958f7 gave SIGNOFF OPEN
(30 passed, `die_aspect` open) and, with `--release`, SIGNOFF FAIL on the
goals check alone (runs/r14_clean_signoff.rst, section 5).

## Documents

| File | Contents |
|---|---|
| doc/spec.rst | specification: numerics, units, memories, clocks, floorplan, budgets |
| doc/interface.rst | ports, packets, registers, resets, TAP and MBIST |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/integration.rst | outline, pins, supplies, clocks, resets, port budgets and test access for the chip |
| runs/runs.rst | table of flow runs, with a record of each beside it |
| runs/rc_correlation.rst | the flow's wire estimates against extraction, before and after `flow/set_rc.tcl` |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file, top level `htd` |
| model/ | bit-exact reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| tests/ | the model's own test, netlist checks (scan, MBIST, reset, power) and fault cases of the flow checks |
| constraints/ | SDC by mode (`func`, `shift`, `mbist`) |
| flow/ | ORFS configuration and the project's Tcl hooks |
| scripts/ | flow checks, reports and pictures |
| signoff/ | sign-off configuration and the specification's locked limits |
| views/ | hand-off abstract (`htd.lef`) and timing models (`htd_slow.lib`, `htd_typ.lib`, `htd_fast.lib`), generated by `make views`; sign-off's `rebuilt` check compares them with the ones built from the final database |

## Tools

The build needs the machine's installed tools: `signoff` (the project's
sign-off, which nothing here replaces), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
and the IHP SG13G2 kit in `$PDK_ROOT`; `make revision-image` also needs
ImageMagick's `convert`.

## Use

| Command | What it does |
|---|---|
| `make` | synthesis through global placement, the flow and floorplan checks, the picture |
| `make finish` | scan stitching, clock tree, hot-spot repair, global and detailed routing, filler and GDS |
| `make eco` | up to two rounds of electrical, setup and hold repair on the routed database's extracted parasitics, each with a fresh detailed route (a round that finds no miss keeps its input, and one whose routed TNS is worse than its input's is dropped), then the final report and GDS (`flow/eco.tcl`) |
| `make final-image` | picture of the final layout |
| `make diode-image` | the antenna diodes in front of INV2's pins, highlighted, on the final layout |
| `make signoff` | all of the above, then the hand-off views and the whole sign-off run (`--record`) beside the project's own checks, the views check and the picture, then the IR map (1 h 40 min from an empty folder on 12 threads of a 15-core machine, run r17; 1 h 46 min in r18; 1 h 49 min in r20, beside a 4-thread flow run) |
| `signoff run signoff/htd_extra_drc.toml --only drc -D results=FOLDER --out FOLDER` | the kit's extra DRC rules on a final GDS, in a folder of its own (6 h 24 min on this die in run r20, most of it in LU.c and LU.c1) |
| `make views` | hand-off views of the final database in `build/views`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC by mode |
| `make check-views`, `make check-views-fault` | each view loads in its reader and its pins equal the RTL top's ports; the fault case removes a pin and expects a failure |
| `make -C tests/model model-test` | the reference model's own test |
| `make -C tests/conv check`, `make -C tests/fma check` | the LIB converter on every sample and the FMA on directed vectors, against the model; each has a `check-wrong` case |
| `make -C tests/equiv check` | equivalence proofs of release 1.3's rewritten FMA rounding and elimination test and of release 1.5's ID register and IDCODE read paths against the earlier RTL (Yosys, under a minute), with a `check-wrong` case |
| `make -C tests/revision check` | the RTL with the revision cells' synthesis view, as built and with five bits rewired: the ID register read and the IDCODE shift must show the revision (Verilator, under a minute), with a `check-wrong` case |
| `make check-spare-access`, `make check-spare-access-wrong` | every pin of the spare and revision cells has a router access point on the final database, and its planted failure; both run in `make signoff` |
| `make spare-image` | picture of six spare clusters of band A, highlighted, on the final layout |
| `make revision-eco REVISION=HH` | a metal-only change of the revision on a copy of the final database in `build/revision_eco` (`flow/revision_eco.tcl`), the flow's final report and GDS, then the DEF comparison with the released layout and its planted case (`make revision-eco-compare`), sign-off's layout and timing checks on the result, and the reset bench reading the new ID register and IDCODE and rejecting them against revision 01 (55 minutes on 4 threads, run r22) |
| `make revision-image` | revision bits 0 and 1 with their nets, before and after that change, side by side |
| `make -C tests/hotspot check` | the hot-spot stage on the placed database with two regions: each net must get a new strap, complete via stacks and its spacing to the other net (about 6 minutes with `check-wrong`) |
| `make layout-checks` | the kit's rules that sign-off leaves out, on the final GDS (`flow/layout_checks.mk`): `make top-metal-drc`, the kit's main deck on its TopVia1, TopMetal1, TopVia2 and TopMetal2 tables with the recommended rules (TM2.bR among them), and `make antenna-strict`, a stricter run-time copy of the kit's antenna deck in which a diode or driver protects a gate only from the metal that joins it; each has a `-wrong` target, a TopMetal2 line planted 2 µm beside the ring and the GDS without its antenna diodes, that must fail; all four run in `make signoff` |
| `make current-density`, `make current-density-wrong` | the supply grid's current density at 1.25 times the last sign-off IR run's currents against the technology LEF's limits, and its two planted failures; both run in `make signoff` |
| `bash .ci/run` | what CI runs: sign-off of sources, bench, coverage and mutants, the model, converter and FMA tests, the equivalence proofs, the revision test, the flow through global placement, the hot-spot stage test and `signoff --early` on the placed database |

Every stage of `make` reruns when the content of its inputs changes. Results
go to `build/`, which may be a link to a cache folder.

The hot-spot stage (`flow/hotspot.tcl`) adds TopMetal1 straps with via
stacks to the rails, and pads clock buffers, in the regions that
`flow/hotspots.tcl` lists, or that `HTD_HOTSPOTS` gives for a trial. `make
ir-map` writes those regions from a sign-off run's IR results, by the
criterion of the specification's section 8.5 (a 10 µm tile over 19.2 mV).
No region has met it: the worst drop of r18b's virus run is 6.90 mV on VDD
and 6.36 mV on VSS, 12.3 mV and 12.8 mV inside the criterion. The release
list is empty, so the stage leaves the grid as built, and the IR maps
before and after it are the same grid, `runs/img/r18_ir.png`. Run r19 gave
the stage two planted regions: it added 4 straps and 58 complete via
stacks and padded 25 clock buffers, and sign-off's routing, antenna, drc,
lvs, ir, slack and electrical checks passed on the result
(runs/r19_hotspot_regions.rst). The worst drop in the first region fell
from 6.90 to 6.81 mV on VDD and from 6.36 to 6.29 mV on VSS, and in the
second by 0.06 and 0.01 mV; slow-corner setup went from +0.276 to
+0.312 ns and fast-corner hold from +0.018 to +0.036 ns, so the stage lost
no timing, but one strap of each net gains only about 1% of the drop.
`tests/hotspot`, in CI, fails if the stage adds no strap or no complete
stack in a region, or brings the two nets' straps closer than 1.64 µm.

## Verification

The testbench has twelve runs (`sustained`, `virus`, `idle`, `packets`,
`library`, `resets`, `tap`, `cancel`, `testmode`, `wrap`, `order`,
`crossing`), all passing on the RTL, and on the synthesized and final
netlists from random and all-ones starts (sign-off's gatesim, run r24),
with every score packet and notice
predicted bit for bit by the reference model. `cancel` drives an OSP
projection that cancels to about 2⁻³² of the FMA product, and `testmode`
holds `test_mode` high with `scan_en` low and checks that ingest's clock
gate stays open. `crossing` also offers register reads and writes across
twelve MBIST starts and checks that each one taken is handled after the
run. The runs reach 97.6% of the RTL's lines and 96.0% of its branches
(r24, 90% needed). The mutant check catches 26 of 30 mutants over all
modules (85% needed) and 16 of 20 in control logic (70% needed), in the
sign-off of r24. Three survivors of all modules change
nothing that the ports can show: the library's clock-gate linger timer (the
specification states no linger, so no bench assertion checks it), the INV3
all-ones compare (only a memory fault exercises it, and the bench may not
force one inside the design), and a sample counter's reset, which the
first packet header overwrites. The fourth, the FMA's overflow bound with
bit 5 inverted (223 for 255), needs an FMA result above 2⁹⁶, which the
locked testbench never produces; `tests/fma` drives such results and kills
it, in CI but outside the sign-off's count. An earlier survivor, an entry of INV's
coefficient queue that no input sequence can fill, was a design review
finding (T1): the queue now stores the two entries that can be filled.

## Open items

The pending list (`signoff/pending`) is empty: every check of the sign-off
passes. The points below are open outside it.

- The spare cells are 1.65% of the synthesized logic cells, within the 2%
  allowed. With the three tie cells that each cluster needs for its 20
  inputs the clusters hold 2.15%. Read as a limit on every cell the
  clusters add, the 2% is exceeded; 97 clusters would meet it, but not the
  150 µm reach (specification, section 8.7).
- A revision change (0x01 to 0x02) was routed on a copy of release 1.5's
  final database (run r22, runs/r22_revision_eco.rst): no cell, pin or
  supply shape moved, sign-off's layout and timing checks passed and the
  reset bench read 0x48544402 and 0x24854001. The detailed router also
  routed again the 58 clock nets with a non-default rule and two other
  nets, so that change needs Metal1 to Metal4 and Via1 to Via3; routing the
  changed nets alone, to keep every other wire, was not tried. No spare
  cell has been taken into use on a routed database. `make revision-eco`
  and its checks ran at commit 7a59d44 on release 1.5's database; they are
  kept in the tree, outside `make signoff` and CI, and were not run on the
  present layout.
- The kit's extra DRC rules and the density rules were not run on the GDS
  of release 1.5 or of runs r23 to r25, and dynamic IR drop was not
  analysed. Of the kit's recommended rules, only those of its TopVia1,
  TopMetal1, TopVia2 and TopMetal2 tables run (`make top-metal-drc`, run
  r25), where run r24's ring spacing broke TM2.bR.
- The strict antenna deck (`make antenna-strict`) reports gate shapes, not
  nets; a marker is named by the SRAM under it, or by its place alone. Its
  planted case takes out every diode at once, not one.
- The kit deck's TM2.bR marks a narrow line beside a wide one, but gave no
  marker for two lines both wider than 5 µm standing 2 µm apart in a layout
  drawn for the purpose, though it marked run r24's ring sides; the cause
  was not found, and the planted case therefore adds a 3 µm line.
- The repair stage still counts diodes against the fanout limit on nets
  that stay within it with them; only nets over it lose their diodes for
  `repair_design` (runs/r25_antenna_rings.rst, section 2).
- Run r25's database was built once: its layout stages ran from an empty
  folder for commit d687adb, and its repair stage for commit 1925671; no
  from-empty rebuild with the committed views was made.
- Run r23's sign-off read +0.119 ns of slow-corner setup where
  its repair stage had read +0.249 ns; that difference was not analysed. In
  run r24 both read +0.310 ns; in run r25 the repair stage read +0.325 ns
  (the FMA, which sign-off also reads at +0.325 ns) and sign-off +0.237 ns
  on an input-port path, which the repair stage times with three corners in
  one session.
- Read per µm² of cut area instead of per cut, the worst via (Via4 onto a
  macro pin) would reach 1.015 of the kit's value on r25 (1.017 on r24, 1.025 on r23, 1.232 on r21b and
  r21c, 1.080 on r20); the
  kit's layout-rule document was not read to settle the reading
  (specification, section 8.6).
- The slow-corner setup margin is 0.237 ns, on input-port paths into
  ingest (`in_data[52]` to `u_ingest.in_ready`, with the port's 3.3 ns
  budget and a 0.665 ns hold delay cell at the port); inside the block the
  FMA's stage 2 to 3 is first (`u_inv.u_fma.s2_c_window[24]` to
  `u_inv.u_fma.s3_magnitude[41]`, +0.325 ns). On the placed design the
  FMA's stage-3 add and subtracts (76 bits, the borrow selecting the
  result) came within 0.15 ns of the limit (+0.046 ns, ideal clocks); that
  stage was not changed and is the next candidate for a prefix tree kept
  through synthesis (runs/r18_lib_paths.rst, section 4). Hold is
  +0.016 ns at the fast corner and +0.054 ns at the slow one, at an SRAM
  address input.
- The weak-driver slew target of the repair stage (0.4 ns) was set in run
  r16 for the zero-flag paths, which no longer exist. It is kept on run
  r18's reading: it took five drivers of 0.41 to 0.59 ns on the paths with
  the least slack (record, section 5).
- Synthesis repeats on this machine (runs/r16_repeatable_closure.rst,
  section 1, and run r17); a synthesis on another machine or Yosys build
  has not been compared.
- The repair stage's setup repair on the routed database inserts no
  buffers: removing the rebuffer chains that buffering leaves stops the
  incremental global router there (GRT-0703), whose cause was not found.
- Each repair round routes every signal net again, so a round's routed
  result can be worse than its estimate (r16: the second round of the
  0.5 ns trial read −0.032 ns against −0.018 ns before it, and was
  dropped).
- The near-limit repair splits a one-load net into one buffered group
  beside its load, which takes the load pin but not the wire off the
  driver (`place25717/X` in r13's and r14's first round, 278 fF against
  300 fF); such a driver should be upsized instead. r16's and r17's
  sign-offs read no driver over its limit.
- The repair stage times the port budgets with three corners in one
  session, and read r11's worst port path 0.146 ns better than sign-off
  does (runs/r11_clean_rebuild.rst). r16 and r17 passed with the worst
  port path at +2.739 ns (output) and its worst setup path inside the block.
- The repair stage aims 10% inside the capacitance limits since commit
  c3a9234, but not inside the slew limits: r17's worst slew is an SRAM
  data input at 0.575 ns against 0.595 ns, 3.4% inside.
- The stage's own last report counts antenna diodes as fanout (r14:
  `place31159/X`, 9 against 8, where sign-off read 7); r17's sign-off
  reads 6 against 8 at worst.
- The clock-gate linger timer has no bench assertion, since the
  specification states no linger; its mutant survives.
- The kit's 272 extra DRC rules ran to their end once, on r18b's GDS,
  with no marker (run r20, section 3; 6 h 24 min, LU.c and LU.c1 the
  longest part). r20's GDS, rebuilt from an empty folder with the same
  sign-off figures, views and layout picture, was not run through them,
  and r18b's GDS was not kept for a byte comparison. Metal density and
  dynamic IR drop were not run.
- The current-density check reads the technology LEF's cut values per cut,
  as the sign-off command's help on closing (section "Power (every kit)")
  also reads them. Read per µm² of cut area instead, the rail stacks' Via1
  to Via4 arrays would reach 1.080 of the limit on VDD (0.802 on VSS); the
  kit's layout-rule document was not read to settle it (specification,
  section 8.6).
- The hot-spot stage has acted only on planted regions (run r19); no
  sign-off IR run has had a region over the criterion, so the release's
  region list is empty and the stage leaves the release grid as built.
