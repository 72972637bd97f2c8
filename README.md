# htd: hyperspectral target detector

The htd block scores every pixel of a pushbroom hyperspectral sensor against
16 spectral filters: eight constrained energy minimization (CEM) filters that
it forms itself from each strip's autocorrelation matrix, and eight
orthogonal subspace projection (OSP) filters that annihilate up to eight
loaded background signatures. Pixels have 60 signed 16-bit bands. The block
is written in SystemVerilog and implemented flat in the IHP SG13G2 kit at
120 MHz with 15 kit SRAMs, through OpenROAD-flow-scripts and its own Tcl.

![Routed layout](runs/img/r14_routed.png)

The routed layout above (run r14) shows the four macro rows: the inversion
memories on top, the library, correlation and coefficient memories below,
with the FMA and inversion sequencer in the upper logic band and ingest,
correlation and scoring in the lower one. Supply nets are hidden.

## Status

Run r14 (runs/r14_clean_signoff.rst) is `make signoff NUM_CORES=12` from
an empty build folder at commit 413be58: synthesis, floorplan, placement,
scan, clock tree, routing, two repair rounds on the routed database's
extracted parasitics, GDS, hand-off views, the whole sign-off run and the
project's own checks, in about two hours, with nothing done by hand. Its
sign-off closes setup and hold in every mode and corner, and passes
electrical, routing, DRC, LVS, IR drop, power, mutants, coverage and the
rest. It ended SIGNOFF FAIL only because the pending row for electrical
had nothing left under it, and the row was then removed (commit 23958f7).
A second clean rebuild, run r15 of the tagged commit, did not repeat it:
synthesis gave another netlist, and its sign-off missed setup by 0.288 ns
at the slow corner (Open items).

The block is **not signed off**: one locked goal, `die_aspect`, is written
as `width_um / height_um`, figures that sign-off does not measure, so the
item errors whatever the layout (the die's aspect is 1.500, inside the
goal's 1.48 to 1.52). It stands in `signoff/pending` with that reason, and
the best verdict that any layout can reach is SIGNOFF OPEN. The
release section below gives the runs on commit 23958f7 and release 1.0.

The RTL changed once since its freeze at d931a49: commit c04947a stores
two entries of INV's coefficient queue, the only ones that any input can
fill (design review finding T1). The design is one flat level, so there is
no hierarchy to time flat.

The table gives each target of the specification against what has been
measured, and the run that measured it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C) | 120 MHz, slack ≥ 0 | func and mbist +0.154 ns, TNS 0; typical +2.007 ns, fast +2.718 ns; shift +7.126 ns slow | r14 sign-off |
| Hold, every corner | slack ≥ 0 | +0.062 ns slow, +0.068 ns typical, +0.043 ns fast, in every mode | r14 sign-off |
| TCK | 12.5 MHz | met in every mode and corner | r14 sign-off |
| Scan shift | 25 MHz | met; eight chains of 1,235 to 1,237 flops, shifted on the final netlist | r14, `tests/scan` |
| Pixel period (`pixel_cycles`) | ≤ 520 cycles | 482 | bench `+test=sustained` |
| Filter update (`filter_latency_cycles`) | ≤ 400,000 cycles | 273,176 | bench `+test=sustained` |
| Outline | 3:2, 53% utilization; die area 5.90 to 6.07 mm², aspect 1.48 to 1.52 | die 3,016.32 × 2,010.96 µm (6.066 mm², aspect 1.500), core 2,955.84 × 1,950.48 µm, 52.5% routed | r14 |
| Placed cells | about 31,000 (estimate) | 62,603 synthesized (flat), 82,822 routed with tree, repair and diodes, see the specification, section 5 | r11, r14 |
| Static IR drop at 1.25 × virus power | ≤ 2% a rail (1.6% at virus power) | VDD 6.61 mV (0.55%), VSS 6.14 mV (0.51%) at the virus run's power (typical corner), so about 0.69% and 0.64% at 1.25 times; no hot spot | r14 sign-off |
| Idle standard-cell power | ≤ 15% of sustained | 6.9 mW against 113.9 mW of standard-cell power, 6.1% | r14, `tests/power` |
| Virus power | above sustained | 131.8 mW against 113.9 mW, 1.157 times | r14, `tests/power` |
| DRC, LVS | clean | DRC: kit deck clean (590 rules; extra rules not run); routing check clean; LVS clean | r14 sign-off |

## Sign-off

The whole sign-off run on run r14's layout (`signoff run signoff/htd.toml
--record` within `make signoff`, figures in `runs/signoff.csv`) gave these
results by check.

| Check | Verdict | Figure or cause |
|---|---|---|
| lock, design, size, structure, rtl, equiv, crossings | pass | |
| bench | pass | nine runs and their figures, 13 of 13 items |
| coverage | pass | 97.6% of lines, 95.9% of branches |
| mutants | pass | 27 of 30 over all modules (85% needed), 17 of 20 in control logic (70% needed) |
| gatesim | pass | every run on the synthesized and final netlists, from random and all-ones starts |
| placement, macros, grid, antenna, routing | pass | no routing marker, open or short on 82,809 signal nets |
| power | pass | 174.3 mW in the virus window (typical corner) |
| ir | pass | 0.55% on VDD, 0.51% on VSS (limit 1.6%) |
| drc, lvs | pass | kit deck clean (590 rules); 13 of 13 LVS items |
| slack, clocks, corners, parasitics, sdc, constrained, exceptions | pass | setup +0.154 ns and hold +0.043 ns at worst |
| electrical | fail | every slew, capacitance and fanout item passed (worst at slow: SRAM input slew 0.586 ns against 0.595 ns, SRAM output 50.99 fF against 64 fF, fanout 7 against 8); the item that failed is the pending row `htd:electrical:*` with nothing left under it, removed since |
| goals | open | `pixel_cycles` 482, `filter_latency_cycles` 273,176, die area met; `die_aspect` errors (pending) |
| record | written | 21 figures |

The worst slack by mode and corner, with each worst path, is in
runs/r14_clean_signoff.rst section 3. The run's verdict was SIGNOFF FAIL
with 27 checks passed; with the stale row removed nothing but the pending
`die_aspect` is left, as the runs on commit 23958f7 below show. Run r12,
the best run before, failed electrical on one SRAM output 0.13 fF over its
limit; its record is runs/r12_second_round.rst.

The project's own checks ran on the same final netlist and layout, within
the same `make signoff`.

| Check | Command | Result |
|---|---|---|
| Scan shift and capture through every chain | `make -C tests/scan check` | pass: 8 chains of 1,235 to 1,237 flops, two captures (r14) |
| MBIST on good and faulted SRAM models | `make -C tests/mbist check` | pass: five runs, the planted faults reported with macro and address (r14) |
| Four-state reset (Icarus) | `make -C tests/reset check` | pass: no unknown control output in 1,095 cycles, `in_ready` at edge 516 (r14) |
| Idle, sustained and virus standard-cell power | `make -C tests/power check` | pass: idle 6.1% of sustained, virus 1.157 times sustained, 99.9% of pins annotated (r14) |
| Utilization and floorplan | floorplan check on the final database | 52.5% (53 ± 3% allowed), floorplan targets met (r14) |
| IR map | `scripts/ir_map.py` on the sign-off output | `runs/img/r14_ir.png`: worst VDD 6.61 mV at (783, 798) µm, VSS 6.14 mV at (739, 794) µm, no region over the 19.2 mV criterion (r14) |
| Hand-off views | `make check-views`, `make check-views-fault` | pass: all 13 views load and match the 129 ports; the abstract without `in_valid` is rejected (r14) |

Each own check has a `check-wrong` target (the floorplan check a fault
case in `make`) that plants a bad input and passes only when the check fails.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is run r14's final
database (the flow and RTL are those of commit 413be58, and later commits
change only the abstract's TopMetal obstructions, the committed views, the
pending list and documents). Its hand-off views are built by `make views`
from that database, with the abstract and the timing models committed
under `views/`. A clean `make signoff` of the tagged commit does not
always rebuild that database, since synthesis is not repeatable (run r15,
under Open items).

The block is **not signed off**. Three sign-off runs on run r14's database
give its verdicts:

| Run | Commit | Verdict |
|---|---|---|
| `make signoff` (`signoff run --record`) | 413be58 | SIGNOFF FAIL: 27 passed; electrical failed only on its stale pending row, which had nothing under it; goals open |
| `signoff run` | 23958f7 | SIGNOFF OPEN: 30 passed; goals open (`die_aspect` only) |
| `signoff run --release` | 23958f7 | SIGNOFF FAIL: 30 passed; goals failed (`die_aspect` only) |

The one item that stops the release is the locked goal `die_aspect`,
written as `width_um / height_um`. Sign-off measures `die_width_um` and
`die_height_um` but no `width_um` or `height_um`, so the item errors on
any layout, and a release run allows no open item. The die is 3,016.32 ×
2,010.96 µm, an aspect of 1.500, inside the goal's 1.48 to 1.52, and its
area goal is met. The limit misstates the requirement, and the lock is not
the project's to edit, so the item stays in `signoff/pending` with that
reason. Every other check of the release run passed, with the figures of
the Sign-off section (setup +0.154 ns, hold +0.043 ns, IR 0.55% on VDD and
0.51% on VSS, power 174.3 mW, mutants 27 of 30, coverage 97.6% of lines).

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
| `make eco` | up to two rounds of electrical, setup and hold repair on the routed database's extracted parasitics, each with a fresh detailed route (a round that finds no miss keeps its input), then the final report and GDS (`flow/eco.tcl`) |
| `make final-image` | picture of the final layout |
| `make signoff` | all of the above, then the hand-off views and the whole sign-off run (`--record`) beside the project's own checks, the views check and the picture, then the IR map (about two hours on 12 threads, run r14) |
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
drop of r14's virus run is 6.61 mV on VDD and 6.14 mV on VSS, 12.6 mV and
13.1 mV inside the criterion (r11: 6.60 and 6.11 mV; r12: 6.61 and 6.11
mV). The list is empty, so the stage leaves the grid as built, and the IR
maps before and after it are the same grid, `runs/img/r14_ir.png` (r11's
is `runs/img/r11_ir.png`, r12's `runs/img/r12_ir.png`). In r11 the stage
padded no clock buffer, and setup and hold on the flow's estimates read
−0.409 ns and +0.050 ns both before and after it; in r14 it again added 0
straps, 0 via stacks and 0 clock buffers.

## Verification

The testbench has nine runs (`sustained`, `virus`, `idle`, `packets`,
`library`, `resets`, `tap`, `cancel`, `testmode`), all passing on the RTL,
and on the synthesized and final netlists from random and all-ones starts
(sign-off's gatesim, runs r11, r12 and r14), with every score packet and notice
predicted bit for bit by the reference model. `cancel` drives an OSP
projection that cancels to about 2⁻³² of the FMA product, and `testmode`
holds `test_mode` high with `scan_en` low and checks that ingest's clock
gate stays open. The runs reach 97.6% of the RTL's lines and 95.9% of its
branches (r11, 90% needed). The mutant check catches 27 of 30 mutants over
all modules (85% needed) and 17 of 20 in control logic (70% needed), in CI
and in r11's sign-off. The three survivors over all modules change nothing
that the ports can show: the library's clock-gate linger timer (the
specification states no linger, so no bench assertion checks it), the INV3
all-ones compare (only a memory fault exercises it, and the bench may not
force one inside the design), and a sample counter's reset, which the
first packet header overwrites. An earlier survivor, an entry of INV's
coefficient queue that no input sequence can fill, was a design review
finding (T1): the queue now stores the two entries that can be filled.

## Open items

Items not met stand in `signoff/pending`, with their figures:

| Item | Figure | Cause |
|---|---|---|
| goals, `die_aspect` | the die is 3,016.32 × 2,010.96 µm, aspect 1.500 (goal 1.48 to 1.52) | limit: the locked goal is written as `width_um / height_um`, figures that sign-off does not measure (it reports `die_width_um` and `die_height_um`), so the item errors on any layout; the lock is not the project's to edit. The die area goal, which sign-off does measure, is met (6,065,700 µm²) |

Other open points, outside the pending list:

- Synthesis is not repeatable. Of four syntheses of the same inputs, two
  gave r14's netlist (131,728 cell lines) and two another (131,696), with
  the cell counts differing by type, so ABC's mapping differs; the cause
  was not found. Run r15 (runs/r15_repeat.rst), a clean `make signoff` of
  the tagged commit, got the other netlist, and its routed database read
  −0.236 ns of setup at the slow corner on an FMA operand register
  (r14: −0.021 ns). Its sign-off failed setup by 0.288 ns at the slow
  corner on 12 LIB-to-FMA endpoints (TNS −2.028 ns) and the rebuilt
  check of the timing models, and passed everything else that it judged.
  The LIB-to-FMA paths need margin before routing, and synthesis must be
  made repeatable or checked.

- The near-limit repair splits a one-load net into one buffered group
  beside its load, which takes the load pin but not the wire off the
  driver (`place25717/X` in r13's and r14's first round, 278 fF against
  300 fF); such a driver should be upsized instead. r14's sign-off read
  no driver over its limit.
- The repair stage times the port budgets with three corners in one
  session, and read r11's worst port path 0.146 ns better than sign-off
  does (runs/r11_clean_rebuild.rst). r14 passed with its worst port path
  at +2.434 ns (output) and its worst setup path inside the block.
- The repair stage aims 10% inside the capacitance limits since commit
  c3a9234, but not inside the slew limits: r14's worst slew is an SRAM
  data input at 0.586 ns against 0.595 ns, 1.6% inside.
- The stage's own last report counts antenna diodes as fanout
  (`place31159/X`, 9 against 8); sign-off does not (7 against 8).
- The clock-gate linger timer has no bench assertion, since the
  specification states no linger; its mutant survives.
- The kit's extra DRC rules, metal density, dynamic IR drop and current
  density were not run.
