.. ===========================================================================
.. r11_clean_rebuild.rst  clean rebuild with correlated estimates
.. ===========================================================================

=================================================================
Run r11: clean rebuild with estimates correlated to extraction
=================================================================

``make signoff NUM_CORES=8`` ran from an empty build folder with the RTL of
commit c04947a (the two-entry coefficient queue) and the flow of commit
bb4a1b8: wire parasitics before extraction from ``flow/set_rc.tcl``
(fitted on r09's extraction, with sign-off's corner scaling), repair from
the tree on aiming 0.10 ns past the setup limit and 20% inside the slew and
capacitance limits, and the repair stage as of commit 2648a29, which it
read when it started. Synthesis through the first repair round ran
unattended. The second round stopped (section 3), so the flow's final
report and GDS and the whole sign-off run were started by hand on the first
round's database, in folders of their own (``-D results=...``), and the
project's own checks ran on its final netlist.

1 Flow
======

The table gives each stage's time on 8 threads and its result.

================= ======== ====================================================
Stage             Minutes  Result
================= ======== ====================================================
Synthesis         4.4      62,603 cells flat, 15 macros (r08: 63,130)
Floorplan         1        as r09: die 3,016.32 × 2,010.96 µm
Placement         12       timing- and routability-driven
Scan, tree        8        8 chains; setup −0.409 ns on estimates after hold
                           repair (503 hold buffers), hold +0.050 ns
Global route      18       no overflow, 6.48 m of wire; repair left −0.327 ns
                           (its target margin included); −0.101 ns on the
                           router's estimates at the end
Detailed route    61       0 violations after two antenna rounds
Repair round 1    68       see section 2
================= ======== ====================================================

The point of the run was the correlation of the flow's estimates with
extraction. The routed database read −0.021 ns of setup at the slow corner
on its extraction, against −0.101 ns on the router's estimates just before.
Run r08, with the platform's wire values, read −0.172 ns before detailed
routing and −1.430 ns after.

========================== ============= ===========================
Slow corner, func          r08           r11
========================== ============= ===========================
Global-route estimate      −0.172 ns     −0.101 ns
Routed, extracted          −1.430 ns     −0.021 ns, 1 endpoint
Hold, routed               −0.123 ns     −0.035 ns
========================== ============= ===========================

2 Repair round 1
================

The round read 141,911 router patches in the routed database and wrote
141,854. It repaired on the extraction::

   [INFO FLW-0961] slow: setup -0.021 ns, hold -0.035 ns
   [INFO FLW-0964] 10 clock buffers for clock pins over 120.0 ps
   [INFO FLW-0976] 8 slew and capacitance misses on extracted parasitics, 9 buffers
   [INFO FLW-0982] 79665 routed nets checked; 3 drivers resized, 11 buffered
   [INFO FLW-0966] round 1: 211 cells new, resized or moved; 82531 nets to route again
   [INFO FLW-0961] slow: setup -0.032 ns, hold 0.053 ns

Its setup repair reached +0.110 ns on its estimates, and the routed result
read −0.032 ns on the stage's own timing, which loads the three corners in
one session.

3 Round 2 stopped
=================

The second round swapped two weak drivers and then stopped in
``repair_design``::

   [INFO FLW-0980] place30206: sg13g2_buf_2 to sg13g2_buf_8 (slew 0.60 ns, slack -0.032 ns)
   [ERROR EST-0104] inconsistent parasitics state

In round 1 buffers had been inserted before the swaps, which left the
estimator consistent; here none were. A cell swap made outside the resizer
leaves its parasitics inconsistent until they are read again. Commit
4cb8bf6 swaps first and then estimates and reads the extracted parasitics
again. Run r12 is that round on this database.

4 Sign-off
==========

``signoff run signoff/htd.toml -D results=build/eco_r11a/...`` judged the
first round's database, after the flow's final report and GDS. The table
gives the results.

================ ======== ==========================================================
Check            Verdict  Figure or cause
================ ======== ==========================================================
slack            open     setup −0.178 ns at the slow corner in func and mbist, one
                          endpoint (``in_data[58]`` to ``u_ingest.in_ready``); typical
                          +1.806 ns, fast +2.713 ns; shift met; hold +0.053 ns slow,
                          +0.053 typical, +0.031 fast in every mode
electrical       pass     nothing over a limit (the pending row failed as empty)
routing          pass     0 markers, no open or short
drc              pass     kit deck clean (extra rules not run)
lvs              pass     13 of 13 items
power            pass     174.3 mW in the virus window (typical)
ir               pass     VDD 6.60 mV (0.55%), VSS 6.11 mV (0.51%), limit 19.2 mV
mutants          pass     27 of 30 over all modules, 17 of 20 in control logic
goals            error    die_aspect names figures that the run does not measure
record           fail     excepted endpoints 11,732 against r09's 11,964 (over 2%)
others           pass     lock, design, size, structure, bench, equiv, placement,
                          coverage, antenna, gatesim, crossings, grid, parasitics,
                          corners, clocks, constrained, exceptions, sdc, macros, rtl
================ ======== ==========================================================

The one setup miss is a port path. Its input delay counts from a
register's clock pin that the SDC picks at the mean clock arrival over the
corners loaded, and its data passes two hold buffers (1.3 ns) that the
repair placed for the port's minimum delay::

   3.3000    6.0981 v input external delay
   0.6495    6.7717 v hold36068/X (sg13g2_dlygate4sd3_1)
   0.6532    7.4250 v hold35270/X (sg13g2_dlygate4sd3_1)
   0.5696    9.1416 ^ place30206/X (sg13g2_buf_2)
                     -0.178   slack (VIOLATED)

A session with only the slow corner, as sign-off runs, read −0.178 ns on
the same parasitics. The repair stage, with three corners in one session,
read −0.032 ns, so it times port paths 0.146 ns better than sign-off does.
The likely cause, not confirmed, is that the reference register chosen at
the mean over three corners is not the one chosen at the slow corner
alone. The stage should time the port budgets as sign-off does, one corner
at a time, before it can close such a path.

5 Own checks
============

The project's checks ran on the first round's final netlist and layout.

===================================== ===================================================
Check                                 Result
===================================== ===================================================
``make -C tests/scan check``          pass: 8 chains of 1,235 to 1,237 flops, 2 captures
``make -C tests/mbist check``         pass: 5 runs, both planted faults found (after
                                      commit 8e4c18b; the planted build first stopped
                                      on a Verilator internal error)
``make -C tests/reset check``         pass: 1,095 cycles, no unknown control output
``make -C tests/power check``         pass: idle 6.1% of sustained (6.9 against
                                      113.9 mW), virus 1.157 times (131.7 mW)
floorplan check on 6_final.odb        52.5% utilization, targets met
===================================== ===================================================

6 Not run
=========

The second repair round did not complete, so ``make`` did not reach its
final report, GDS, sign-off, own checks or IR map; each was started by
hand with the committed scripts. The sign-off verdict was SIGNOFF FAIL,
26 checks passed. The IR map (``runs/img/r11_ir.png``, from
``scripts/ir_map.py`` on this run's sign-off output) shows no region over
the hot-spot criterion. ``make views`` was not run on this database.
