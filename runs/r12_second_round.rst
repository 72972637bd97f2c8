.. ===========================================================================
.. r12_second_round.rst  second repair round on run r11's database
.. ===========================================================================

==========================================================
Run r12: second repair round on the clean rebuild
==========================================================

Run r11's first-round database went through the repair stage's second
round as commit 4cb8bf6 has it (weak-driver swaps first, then the
parasitics read again), with the setup margin of 0.20 ns that the Makefile
gives that round, on 8 threads in a folder of its own. The flow's final
report and GDS followed, then ``signoff run signoff/htd.toml --record``
with ``-D results=`` naming that folder, on 12 threads, and the project's
own checks on the final netlist.

``make`` does not reproduce this database from the committed files as they
stand: the first round ran from the stage of commit 2648a29, and the
committed stage would run both rounds again.

1 Round
=======

The round read r11's result and found two weak drivers and no slew or
capacitance miss::

   [INFO FLW-0961] slow: setup -0.032 ns, hold 0.053 ns
   [INFO FLW-0980] place27836: sg13g2_buf_1 to sg13g2_buf_8 (slew 0.76 ns, slack 0.174 ns)
   [INFO FLW-0980] place30206: sg13g2_buf_2 to sg13g2_buf_8 (slew 0.60 ns, slack -0.032 ns)
   [INFO FLW-0976] 0 slew and capacitance misses on extracted parasitics, 0 buffers
   [INFO FLW-0966] round 1: 57 cells new, resized or moved; 82738 nets to route again
   [INFO FLW-0970] 142093 router patch shapes in 6_1_fill.odb
   [INFO FLW-0961] slow: setup 0.056 ns, hold 0.062 ns
   [INFO FLW-0961] typ: setup 2.111 ns, hold 0.067 ns
   [INFO FLW-0961] fast: setup 2.788 ns, hold 0.051 ns

Its setup repair reached +0.157 ns on its estimates. A session with the
slow corner alone, as sign-off times, read +0.056 ns at
``u_inv.operand_a[14]`` and +0.177 ns on the worst path from ``in_data``,
the port path that r11 missed by 0.178 ns: place30206, the buf_2 on that
path that drove 187 fF, is now a buf_8.

2 Sign-off
==========

The sign-off run judged every check; the table gives the results.

================ ======== ==========================================================
Check            Verdict  Figure or cause
================ ======== ==========================================================
slack            pass     setup +0.056 ns slow, +2.011 typical, +2.718 fast in func
                          and mbist (TNS 0); shift +2.617, +4.879, +6.136; hold
                          +0.062 slow, +0.067 typical, +0.051 fast in every mode
electrical       fail     ``u_inv1.u_macro/A_DOUT[35]`` 64.13 fF against 64 fF at
                          the slow corner, in every mode
routing          pass     no marker, open or short
drc              pass     kit deck clean (590 rules; extra rules not run)
lvs              pass     13 of 13 items
ir               pass     VDD 6.61 mV (0.55%), VSS 6.11 mV (0.51%), limit 19.2 mV
power            pass     174.3 mW in the virus window (typical)
mutants          pass     27 of 30 over all modules, 17 of 20 in control logic
goals            open     die_aspect errors (pending row); other goals met
record           written  21 figures to ``runs/signoff.csv``
others           pass     lock, design, size, structure, bench, coverage, equiv,
                          crossings, gatesim, antenna, placement, grid, parasitics,
                          corners, macros, clocks, constrained, exceptions, sdc, rtl
================ ======== ==========================================================

The capacitance miss is an SRAM output whose wire the round's fresh
detailed route made 0.13 fF longer than the limit allows. The round read
no miss at its start, since it reads only pins already over a limit, and
its own final report, which reads the same extraction with the same
scaling, listed none either, so the stage's reading and sign-off's differ
by a fraction of a femtofarad at this pin. The repair should buffer
macro outputs that come within a few percent of their limit.

The verdict was SIGNOFF FAIL with 27 checks passed, failed on electrical alone. The ``die_aspect`` goal is the pending row of
the locked limit (README, open items).

3 Own checks
============

The project's checks ran on the round's final netlist and layout.

===================================== ===================================================
Check                                 Result
===================================== ===================================================
``make -C tests/scan check``          pass: 8 chains of 1,235 to 1,237 flops, 2 captures
``make -C tests/mbist check``         pass: 5 runs, both planted faults found
``make -C tests/reset check``         pass: 1,095 cycles, no unknown control output
``make -C tests/power check``         pass: idle 6.1% of sustained (6.9 against
                                      113.9 mW), virus 1.157 times (131.7 mW)
floorplan check on 6_final.odb        52.5% utilization, targets met
``scripts/ir_map.py``                 no region over the hot-spot criterion
                                      (``runs/img/r12_ir.png``)
===================================== ===================================================

``make views`` was not run on this database.
