# htd: hyperspectral target detector

The htd block scores every pixel of a pushbroom hyperspectral sensor against
16 spectral filters: eight constrained energy minimization (CEM) filters that
it forms itself from each strip's autocorrelation matrix, and eight
orthogonal subspace projection (OSP) filters that annihilate up to eight
loaded background signatures. Pixels have 60 signed 16-bit bands. The block
is written in SystemVerilog and implemented flat in the IHP SG13G2 kit at
120 MHz with 15 kit SRAMs, through OpenROAD-flow-scripts and its own Tcl.

![Routed layout](runs/img/r17_routed.png)

The routed layout above (run r17, release 1.2) shows the four macro rows:
the inversion memories on top, the library, correlation and coefficient
memories below, with the FMA and inversion sequencer in the upper logic
band and ingest, correlation and scoring in the lower one. Supply nets are
hidden.

## Status

The block is **signed off** at release 1.2 (tag `v1.2`). Run r17
(runs/r17_release_signoff.rst) is one uninterrupted `make signoff
NUM_CORES=12` of commit 0973ce9 from an empty build folder, with nothing
done by hand. Its sign-off run gave SIGNOFF PASS (30 passed), and
`signoff run signoff/htd.toml --release`, run afterwards on the same
database, gave SIGNOFF PASS as well. The project's own checks passed on the
same netlist and layout. Commits after 0973ce9 up to the tag change only
documents, run records, the IR map script and its make recipe, and a
configuration for the kit's extra DRC rules, none of which a flow stage
reads.

Run r17 rebuilt run r16's layout byte for byte (the final database and DEF
are identical), so the single command now reproduces what r16 built in two
checkouts. The corrected locked goal `die_aspect` reads `die_width_um /
die_height_um` and computes 1.4999 on this die.

The RTL changed twice since its freeze at d931a49: commit c04947a stores
two entries of INV's coefficient queue, the only ones that any input can
fill (design review finding T1), and commit ee6aa3d converts each LIB
lane's sample with its own converter (finding P1, from run r15's timing
report). The design is one flat level, so there is no hierarchy to time
flat.

The table gives each target of the specification against what has been
measured, and the run that measured it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C) | 120 MHz, slack ≥ 0 | func and mbist +0.069 ns, TNS 0; typical +2.106 ns, fast +2.755 ns; shift +6.995 ns slow | r17 sign-off |
| Hold, every corner | slack ≥ 0 | +0.047 ns slow, +0.023 ns typical, +0.013 ns fast, in every mode | r17 sign-off |
| TCK | 12.5 MHz | met in every mode and corner | r17 sign-off |
| Scan shift | 25 MHz | met; eight chains of 1,235 to 1,236 flops, shifted on the final netlist | r17, `tests/scan` |
| Pixel period (`pixel_cycles`) | ≤ 520 cycles | 482 | bench `+test=sustained` |
| Filter update (`filter_latency_cycles`) | ≤ 400,000 cycles | 273,176 | bench `+test=sustained` |
| Outline | 3:2, 53% utilization; die area 5.90 to 6.07 mm², aspect 1.48 to 1.52 | die 3,016.32 × 2,010.96 µm (6.066 mm², aspect 1.500), core 2,955.84 × 1,950.48 µm, 52.8% routed | r17 |
| Placed cells | about 31,000 (estimate) | 63,460 logic cells synthesized (flat), 83,971 placed with tree, repair and diodes, see the specification, section 5 | r17 sign-off |
| Static IR drop at 1.25 × virus power | ≤ 2% a rail (1.6% at virus power) | VDD 6.72 mV (0.56%), VSS 6.09 mV (0.51%) at the virus run's power (typical corner), so about 0.70% and 0.63% at 1.25 times; no hot spot | r17 sign-off |
| Idle standard-cell power | ≤ 15% of sustained | 6.9 mW against 114.0 mW of standard-cell power, 6.0% | r17, `tests/power` |
| Virus power | above sustained | 132.0 mW against 114.0 mW, 1.158 times | r17, `tests/power` |
| DRC, LVS | clean | DRC: kit deck clean (590 rules), the kit's extra rules run on their own: 91 of 272 clean, 181 not finished; routing check clean; LVS clean | r17 sign-off |

## Sign-off

The sign-off run of run r17's `make signoff` (`signoff run
signoff/htd.toml --record`, figures in `runs/signoff.csv`) gave SIGNOFF PASS
with these results by check.

| Check | Verdict | Figure or cause |
|---|---|---|
| lock, design, size, structure, rtl, equiv, crossings | pass | |
| bench | pass | nine runs and their figures, 13 of 13 items |
| coverage | pass | 97.6% of lines, 95.9% of branches |
| mutants | pass | 27 of 30 over all modules (85% needed), 17 of 20 in control logic (70% needed) |
| gatesim | pass | every run on the synthesized and final netlists, from random and all-ones starts, 18 of 18 items |
| placement, macros, grid, antenna, routing | pass | no routing marker, open or short |
| power | pass | 174.6 mW in the virus window (typical corner), 100% of 276,221 pins annotated |
| ir | pass | 0.56% on VDD, 0.51% on VSS (limit 1.6%) |
| drc, lvs | pass | kit deck clean (590 rules; the extra rules ran separately, see Release 1.2); 13 of 13 LVS items |
| slack, clocks, corners, parasitics, sdc, constrained, exceptions | pass | setup +0.069 ns and hold +0.013 ns at worst |
| electrical | pass | 28 of 28; worst at slow: SRAM input slew `u_lib.u_macro/A_DIN[25]` 0.575 ns against 0.595 ns, SRAM output `u_pivot.u_macro/A_DOUT[55]` 55.48 fF against 64 fF, fanout 6 against 8 |
| rebuilt | pass | 4 of 4: the committed abstract and timing models equal those built from this layout |
| goals | pass | 6 of 6: `pixel_cycles` 482, `filter_latency_cycles` 273,176, die area 6,065,699 µm², `die_aspect` 1.4999 |
| record | written | 22 figures (`die_aspect` added) |

Worst slack by mode and corner (ns), with the worst path's ends, from the
sign-off report:

| Mode | Corner | Setup | Worst setup path | Hold |
|---|---|---|---|---|
| func, mbist | slow | +0.069 | `u_library.zero_q2` to `u_inv.operand_a[19]` | +0.047 |
| func, mbist | typ | +2.106 | `out_ready` to `u_egress.skid_data[22]` | +0.023 |
| func, mbist | fast | +2.755 | `out_ready` to `u_egress.skid_data[22]` | +0.013 |
| shift | slow | +6.995 | `u_mbist.any_fail` to `u_tap.dr_q[1]` | +0.047 |
| shift | typ | +7.508 | as shift slow | +0.023 |
| shift | fast | +7.813 | as shift slow | +0.013 |

TNS is 0 in every mode and corner. The worst hold path at every corner
ends at an SRAM data input, `u_inv3.u_macro/A_DIN[38]`. Output setup is
+2.739 ns at `in_ready` (slow), output hold +0.236 ns at `out_data[14]`
(fast).

The project's own checks ran on the same final netlist and layout.

| Check | Command | Result |
|---|---|---|
| Scan shift and capture through every chain | `make -C tests/scan check` | pass: 8 chains of 1,235 to 1,236 flops, two captures (r17) |
| MBIST on good and faulted SRAM models | `make -C tests/mbist check` | pass: five runs, the planted faults reported with macro and address (r17) |
| Four-state reset (Icarus) | `make -C tests/reset check` | pass: no unknown control output in 1,095 cycles, `in_ready` at edge 516 (r17) |
| Idle, sustained and virus standard-cell power | `make -C tests/power check` | pass: idle 6.0% of sustained, virus 1.158 times sustained, 99.9% of pins annotated (r17) |
| Utilization and floorplan | floorplan check on the final database | 52.8% (53 ± 3% allowed), floorplan targets met (r17) |
| IR map | `scripts/ir_map.py` on the sign-off output | `runs/img/r17_ir.png`: worst VDD 6.72 mV at (587, 798) µm, VSS 6.09 mV at (617, 794) µm, no region over the 19.2 mV criterion (r17) |
| Hand-off views | `make check-views` | pass: all 13 views load and match the ports of `htd` (r17) |

Each own check has a `check-wrong` target (the floorplan check a fault
case in `make`) that plants a bad input and passes only when the check fails.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`, and the block is signed off there.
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

Release 1.1 is the commit tagged `v1.1`. Its layout is run r16's final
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

Release 1.0 is the commit tagged `v1.0`, from run r14's final database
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
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make` | synthesis through global placement, the flow and floorplan checks, the picture |
| `make finish` | scan stitching, clock tree, hot-spot repair, global and detailed routing, filler and GDS |
| `make eco` | up to two rounds of electrical, setup and hold repair on the routed database's extracted parasitics, each with a fresh detailed route (a round that finds no miss keeps its input, and one whose routed TNS is worse than its input's is dropped), then the final report and GDS (`flow/eco.tcl`) |
| `make final-image` | picture of the final layout |
| `make signoff` | all of the above, then the hand-off views and the whole sign-off run (`--record`) beside the project's own checks, the views check and the picture, then the IR map (1 h 40 min from an empty folder on 12 threads of a 15-core machine, run r17; about two hours in runs r14 and r16) |
| `make views` | hand-off views of the final database in `build/views`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC by mode |
| `make check-views`, `make check-views-fault` | each view loads in its reader and its pins equal the RTL top's ports; the fault case removes a pin and expects a failure |
| `make -C tests/model model-test` | the reference model's own test |
| `bash .ci/run` | what CI runs: sign-off of sources, bench, coverage and mutants, the model test, the flow through global placement and `signoff --early` on the placed database |

Every stage of `make` reruns when the content of its inputs changes. Results
go to `build/`, which may be a link to a cache folder.

The hot-spot stage (`flow/hotspot.tcl`) adds TopMetal1 straps with via
stacks to the rails, and pads clock buffers, in the regions that
`flow/hotspots.tcl` lists. `make ir-map` writes those regions from a
sign-off run's IR results, by the criterion of the specification's
section 8.5 (a 10 µm tile over 19.2 mV). No region has met it: the worst
drop of r17's virus run (the same as r16's) is 6.72 mV on VDD and 6.09 mV on VSS, 12.5 mV and
13.1 mV inside the criterion (r14: 6.61 and 6.14 mV; r11: 6.60 and 6.11
mV; r12: 6.61 and 6.11 mV). The list is empty, so the stage leaves the
grid as built, and the IR maps before and after it are the same grid,
`runs/img/r17_ir.png`, which gives each panel's net and worst drop, a colour
scale in mV and the criterion with the count of regions over it (r16's is
`runs/img/r16_ir.png`, r14's is `runs/img/r14_ir.png`, r11's
`runs/img/r11_ir.png`, r12's `runs/img/r12_ir.png`). In r11 the stage
padded no clock buffer, and setup and hold on the flow's estimates read
−0.409 ns and +0.050 ns both before and after it; in r14, r16 and r17 it again
added 0 straps, 0 via stacks and 0 clock buffers.

## Verification

The testbench has nine runs (`sustained`, `virus`, `idle`, `packets`,
`library`, `resets`, `tap`, `cancel`, `testmode`), all passing on the RTL,
and on the synthesized and final netlists from random and all-ones starts
(sign-off's gatesim, runs r11, r12, r14, r16 and r17), with every score packet and notice
predicted bit for bit by the reference model. `cancel` drives an OSP
projection that cancels to about 2⁻³² of the FMA product, and `testmode`
holds `test_mode` high with `scan_en` low and checks that ingest's clock
gate stays open. The runs reach 97.6% of the RTL's lines and 95.9% of its
branches (r11, 90% needed). The mutant check catches 27 of 30 mutants over
all modules (85% needed) and 17 of 20 in control logic (70% needed), in CI
and in the sign-off runs of r11, r14, r16 and r17. The three survivors over all modules change nothing
that the ports can show: the library's clock-gate linger timer (the
specification states no linger, so no bench assertion checks it), the INV3
all-ones compare (only a memory fault exercises it, and the bench may not
force one inside the design), and a sample counter's reset, which the
first packet header overwrites. An earlier survivor, an entry of INV's
coefficient queue that no input sequence can fill, was a design review
finding (T1): the queue now stores the two entries that can be filled.

## Open items

The pending list (`signoff/pending`) is empty: every check of the sign-off
passes. The points below are open outside it.

- The slow-corner setup margin is 0.069 ns, on the paths from the library's
  zero flag through a 3.3 ns chain of the sample conversion to the FMA
  operand registers. Routed, the path closed only after the repair stage
  buffered four weak drivers on it (runs/r16_repeatable_closure.rst,
  section 6). Hold at the fast corner is +0.013 ns at an SRAM data input.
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
- The kit's extra DRC rules were run once, on release 1.2's GDS. Four of
  their six parts (91 rules) ended with no marker; the other two (LU.c,
  LU.c1 and 179 front-end rules) had not ended after 2 h 35 min and gave no
  result, so they count as not run (runs/r17_release_signoff.rst,
  section 6). Metal density, dynamic IR drop and current density were not
  run.
