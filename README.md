# htd: hyperspectral target detector

The htd block scores every pixel of a pushbroom hyperspectral sensor against
16 spectral filters: eight constrained energy minimization (CEM) filters that
it forms itself from each strip's autocorrelation matrix, and eight
orthogonal subspace projection (OSP) filters that annihilate up to eight
loaded background signatures. Pixels have 60 signed 16-bit bands. The block
is written in SystemVerilog and implemented flat in the IHP SG13G2 kit at
120 MHz with 15 kit SRAMs, through OpenROAD-flow-scripts and its own Tcl.

![Routed layout](runs/img/r12_routed.png)

The routed layout above (run r12) shows the four macro rows: the inversion
memories on top, the library, correlation and coefficient memories below,
with the FMA and inversion sequencer in the upper logic band and ingest,
correlation and scoring in the lower one. Supply nets are hidden.

## Status

The design is routed through GDS from a clean rebuild (run r11, `make
signoff` from an empty build folder) whose wire estimates before routing
now follow extraction, and repaired on its routed database's extracted
parasitics in two rounds (r11's first round, r12's second). Run r12's
sign-off closes setup and hold in every mode and corner, and passes
routing, DRC, LVS, IR drop, power, mutants and the rest, but it is **not
signed off**: one SRAM output pin is 0.13 fF over its capacitance limit at
the slow corner (`u_inv1` `A_DOUT[35]`, 64.13 fF against 64 fF), and the
locked goal `die_aspect` names figures that sign-off does not measure. Both
stand in `signoff/pending`. The r12 database is not what `make` now
rebuilds: its first repair round ran from the repair stage of commit
2648a29, its second from that of commit 4cb8bf6 (runs/r12_second_round.rst).
Release 1.0 has not been made, since no `make signoff` from a clean
checkout has given SIGNOFF PASS yet.

Run r13 (runs/r13_rebuild_near_limit.rst) is `make signoff NUM_CORES=12`
from an empty build folder with the repair stage of commit c3a9234, which
repairs every driver within 10% of its capacitance limit and buffers SRAM
outputs within 20%. It reproduced run r11's routed database on 12 threads
(141,911 router patches, setup −0.021 ns and hold −0.035 ns on the stage's
extraction) in about 90 minutes, and its first repair round buffered 13
drivers near or over their limit and six SRAM outputs, and read setup
−0.027 ns at the slow corner and hold +0.001 ns at the fast corner on its
own extraction, with no slew or capacitance violator. The session ended
during the second round, so r13 has no sign-off verdict, and the table
below stays that of r12.

The RTL changed once since its freeze at d931a49: commit c04947a stores
two entries of INV's coefficient queue, the only ones that any input can
fill (design review finding T1). The design is one flat level, so there is
no hierarchy to time flat.

The table gives each target of the specification against what has been
measured, and the run that measured it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C) | 120 MHz, slack ≥ 0 | func and mbist +0.056 ns, TNS 0; typical +2.011 ns, fast +2.718 ns; shift +2.617 ns slow | r12 sign-off |
| Hold, every corner | slack ≥ 0 | +0.062 ns slow, +0.067 ns typical, +0.051 ns fast, in every mode | r12 sign-off |
| TCK | 12.5 MHz | met in every mode and corner | r12 sign-off |
| Scan shift | 25 MHz | met; eight chains of 1,235 to 1,237 flops, shifted on the final netlist | r12 |
| Pixel period (`pixel_cycles`) | ≤ 520 cycles | 482 | bench `+test=sustained` |
| Filter update (`filter_latency_cycles`) | ≤ 400,000 cycles | 273,176 | bench `+test=sustained` |
| Outline | 3:2, 53% utilization; die area 5.90 to 6.07 mm², aspect 1.48 to 1.52 | die 3,016.32 × 2,010.96 µm (6.066 mm², aspect 1.500), core 2,955.84 × 1,950.48 µm, 52.5% routed | r12 |
| Placed cells | about 31,000 (estimate) | 62,603 synthesized (flat), 82,796 routed with tree, repair and diodes, see doc/spec.rst section 5 | r11, r12 |
| Static IR drop at 1.25 × virus power | ≤ 2% a rail (1.6% at virus power) | VDD 6.61 mV (0.55%), VSS 6.11 mV (0.51%) at the virus run's power (typical corner), so about 0.69% and 0.64% at 1.25 times; no hot spot | r12 sign-off |
| Idle standard-cell power | ≤ 15% of sustained | 6.9 mW against 113.9 mW of standard-cell power, 6.1% | r12, `tests/power` |
| Virus power | above sustained | 131.7 mW against 113.9 mW, 1.157 times | r12, `tests/power` |
| DRC, LVS | clean | DRC: kit deck clean (590 rules; extra rules not run); routing check clean; LVS clean | r12 sign-off |

## Sign-off

The whole sign-off run on run r12's layout (`signoff run signoff/htd.toml
--record`, figures in `runs/signoff.csv`) gave these results by check.

| Check | Verdict | Figure or cause |
|---|---|---|
| lock, design, size, structure, rtl, equiv, crossings | pass | |
| bench | pass | nine runs and their figures, 13 of 13 items |
| coverage | pass | 97.6% of lines, 95.9% of branches (r11; r12 passed the same bars) |
| mutants | pass | 27 of 30 over all modules (85% needed), 17 of 20 in control logic |
| gatesim | pass | every run on the synthesized and final netlists, from random and all-ones starts |
| placement, macros, grid, antenna, routing | pass | no routing marker, open or short |
| power | pass | 174.3 mW in the virus window (typical corner) |
| ir | pass | 0.55% on VDD, 0.51% on VSS |
| drc, lvs | pass | kit deck clean; 13 of 13 LVS items |
| slack, clocks, corners, parasitics, sdc, constrained, exceptions | pass | setup +0.056 ns and hold +0.051 ns at worst |
| electrical | fail | `u_inv1` `A_DOUT[35]` 64.13 fF against 64 fF at the slow corner |
| goals | open | `pixel_cycles` 482, `filter_latency_cycles` 273,176, die area met; `die_aspect` errors (pending) |
| record | written | 21 figures |

The run's verdict was SIGNOFF FAIL with 27 checks passed, failed on
electrical alone. Run r11, the clean rebuild's first repair round, had
missed setup by 0.178 ns on one port path and passed electrical; its
record is runs/r11_clean_rebuild.rst.

The project's own checks ran on the same final netlist and layout.

| Check | Command | Result |
|---|---|---|
| Scan shift and capture through every chain | `make -C tests/scan check` | pass: 8 chains of 1,235 to 1,237 flops, two captures (r11 and r12) |
| MBIST on good and faulted SRAM models | `make -C tests/mbist check` | pass: five runs, the planted faults reported with macro and address (r11 and r12) |
| Four-state reset (Icarus) | `make -C tests/reset check` | pass: no unknown control output in 1,095 cycles, `in_ready` at edge 516 (r11 and r12) |
| Idle, sustained and virus standard-cell power | `make -C tests/power check` | pass: idle 6.1% of sustained, virus 1.157 times sustained, 99.9% of pins annotated (r12; r11 the same to 0.1 mW) |
| Utilization and floorplan | floorplan check on the final database | 52.5% (53 ± 3% allowed), floorplan targets met (r11 and r12) |
| IR map | `scripts/ir_map.py` on the sign-off output | `runs/img/r12_ir.png`: worst VDD 6.61 mV at (783, 798) µm, VSS 6.11 mV at (739, 794) µm, no region over the 19.2 mV criterion (r12) |

Each own check has a `check-wrong` target (the floorplan check a fault
case in `make`) that plants a bad input and passes only when the check fails.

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
| `make signoff` | all of the above, then the whole sign-off run (`--record`) beside the project's own checks and the picture, then the IR map (hours) |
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
drop of r12's virus run is 6.61 mV on VDD and 6.11 mV on VSS, 12.6 mV and
13.1 mV inside the criterion (r11: 6.60 and 6.11 mV). The list is empty,
so the stage leaves the grid as built, and the IR maps before and after
it are the same grid, `runs/img/r12_ir.png` (r11's is
`runs/img/r11_ir.png`). In r11 the stage padded no clock buffer, and
setup and hold on the flow's estimates read −0.409 ns and +0.050 ns both
before and after it.

## Verification

The testbench has nine runs (`sustained`, `virus`, `idle`, `packets`,
`library`, `resets`, `tap`, `cancel`, `testmode`), all passing on the RTL,
and on the synthesized and final netlists from random and all-ones starts
(sign-off's gatesim, runs r11 and r12), with every score packet and notice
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
| electrical | `u_inv1` `A_DOUT[35]` 64.13 fF against 64 fF at the slow corner, every mode (r12) | the repair stage of r12 read only pins already over a limit, so a pin just under its limit passed it and then crossed it after the round's fresh detailed route; the stage now repairs drivers within 10% of their limit (commit c3a9234, run r13), which sign-off has not yet judged |
| goals, `die_aspect` | the die is 3,016.32 × 2,010.96 µm, aspect 1.500 (goal 1.48 to 1.52) | the locked goal is written as `width_um / height_um`, figures that sign-off does not measure (it reports `die_width_um` and `die_height_um`), so the item errors; the lock is not the project's to edit |

Other open points, outside the pending list:

- `make` does not rebuild r12's database from the committed files: the
  repair stage changed between its two rounds (commit 4cb8bf6 after the
  clean rebuild's second round stopped on EST-0104), so the next
  `make signoff` reruns both rounds.
- The near-limit repair splits a one-load net into one buffered group
  beside its load, which takes the load pin but not the wire off the
  driver (`place25717/X` in r13's first round, 278 fF against 300 fF);
  such a driver should be upsized instead.
- The repair stage times the port budgets with three corners in one
  session, and read r11's worst port path 0.146 ns better than sign-off
  does (runs/r11_clean_rebuild.rst). r12 passed with 0.177 ns on that path.
- The repair stage's electrical repair aims 10% inside the capacitance
  limits since commit c3a9234, but not inside the slew limits.
- The clock-gate linger timer has no bench assertion, since the
  specification states no linger; its mutant survives.
- The hand-off views (`make views`) were built and checked on run r09's
  database only; none are committed, and `signoff/htd.toml` lists no
  `[[rebuilt]]` view yet.
- The kit's extra DRC rules, dynamic IR drop and current density were not
  run.
