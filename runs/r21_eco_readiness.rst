.. ===========================================================================
.. r21_eco_readiness.rst  spare clusters, revision cells, release 1.5
.. ===========================================================================

==============================================================
Run r21: spare clusters and revision cells, release 1.5
==============================================================

Release 1.5 puts into the base layers what a metal-only ECO needs: 105
clusters of spare cells over the logic, and eight revision bits built from
tie-cell pairs that set the ID register's revision and the IDCODE's version
(specification, sections 8.7 and 8.8). Run r21 was the development run of
the change, run r21b its first ``make signoff NUM_CORES=12`` from an empty
build folder, and run r21c the release run, the same command from an empty
build folder at the release code (section 6).

1 Development run r21
=====================

``make eco NUM_CORES=12`` of the working tree between commits bace5fb and
4d0041e, then the views, the floorplan and access checks and a sign-off
run (``-j 3``), on the same machine. Its checks found four defects, all
fixed before the release run.

- The 16 revision cells had no supply connection. They are dont_touch from
  the floorplan on, and ``global_connect`` skips such cells
  (``[WARNING ODB-0383] u_rev.u_bit6.tie_lo is marked do not touch and will
  be skipped in global connections``). The placement stage now releases
  them for its ``global_connect``, and the floorplan check fails on a
  supply pin off VDD or VSS (design review, finding E1). The run was
  restarted at placement.
- ``scripts/check_flow.tcl`` counted the 105 spare flip-flops as clock pins
  with no clock (``FAIL: check_setup: spare_x00_y00_dff/CLK``). A clock pin
  held by a tie cell is constant, as sign-off's constrained check reads it
  (``0 register clock pins have no clock`` on the same placement), and is
  now left out.
- Each tie net had its tie cell's name, which stops Yosys reading the final
  netlist (``ERROR: Cannot add cell `\spare_x00_y00_tie_a' because a signal
  with the same name was already created``). rtl, structure, crossings,
  equiv, power, ir and gatesim stopped on it, and parasitics failed on the
  315 tie nets. The nets are now ``low_a`` to ``low_c`` (commit b7f0c9d).
  With the nets renamed in a copy of r21's database, the eight checks
  passed (``--only``, 1,026 s).
- ``scripts/check_spare_access.tcl`` and its planted case connected probe
  nets to dont_touch cells (``ODB-0369``) and now clear the flag in the
  session first.

r21's other sign-off checks passed: slack 60 of 60, electrical, lvs, drc,
grid, routing, antenna, placement, constrained, clocks and rebuilt (on
r21's own views, committed in 9bdec99).

2 Run r21b
==========

``make signoff NUM_CORES=12`` of commit b7f0c9d from an empty build
folder, 08:15 to 10:05 UTC. Its sign-off run gave ``SIGNOFF PASS htd: 30
passed; not applicable: frozen, levels, faults, record``, with rebuilt 4
of 4 on the views committed from r21: the two runs built the same
layout, and every figure that sign-off records equals r21's. The IR map,
the current-density check and its planted failures, the floorplan and
access checks and their planted failures passed. The scan test then failed
on the spares::

   SCAN FAIL 0 simulation failures, 1 netlist problems, first: 105 flip-flops
   off the chains, clocked from no port, first spare_x00_y00_dff

so the MBIST, reset and power tests behind it did not run. The test now
counts a flip-flop off the chains whose clock a tie cell holds apart
(commit 6584c83, a change to ``tests/scan`` alone), and passes on r21b's
final netlist (8 chains of 1,235 to 1,236 flops, two captures, 105 spare
flip-flops with their clock tied); its wrong-input cases still fail.
``make signoff NUM_CORES=12`` of commit 6584c83 was then run again in the
same build folder, where no stage was out of date, together with
``signoff run signoff/htd.toml --release -j 6 --out build/release/htd``
(section 5).

3 Before and after
==================

The table compares r21b with release 1.4 (run r20), both from their
sign-off runs, the floorplan check and the routing report.

================================ ==================== ====================
Figure                           r20 (release 1.4)    r21b (release 1.5)
================================ ==================== ====================
Logic cells (sign-off's count)   63,335               63,530
Placed cells                     83,158               84,077
Spare cells, tie cells           none                 1,050, 315
Cell area                        1,355,139 µm²        1,361,284 µm²
Utilization                      52.6%                52.7%
Setup, func, slow / typ / fast   +0.276 / +1.885 /    +0.294 / +2.109 /
                                 +2.612 ns            +2.760 ns
Hold, slow / typ / fast          +0.061 / +0.034 /    +0.049 / +0.040 /
                                 +0.018 ns            +0.032 ns
Power in the virus window        176.9 mW             174.3 mW
Leakage power                    0.0227 mW            0.0226 mW
IR drop, VDD / VSS               6.90 / 6.36 mV       6.98 / 6.73 mV
Current density, worst ratio     0.450                0.457
Wire length, vias                5.12 m, 570,289      4.98 m, 573,588
================================ ==================== ====================

The spares take 16,384 µm², 0.28 points of utilization, but the cell area
grew by only 6,145 µm², since the repair inserted less. Slow-corner hold
lost 12 ps (``u_inv.inv_wdata[202]`` to ``u_inv3.u_macro/A_DIN[10]``), and
no figure lost more than 50 ps. The worst setup path is now
``in_data[59]`` to ``u_ingest.reg_rd_tag[5]`` (+0.294 ns). The worst
drop stays at the top of band B under CORR0 (VDD 6.98 mV at
(702, 798) µm); it rose by 0.08 mV on VDD and 0.37 mV on VSS, with the
power 1.5% lower; the cause of the rise was not analysed. Leakage fell by
0.1 µW in all, so the spares' own leakage is smaller than what the other
changes of the layout saved; it was not computed on its own.

Global routing had no overflow in either run. The use of each band by
layer, from the routing report (``grt_channels.txt``, the band rows added
in this release and read again from r20's global-route database), is
given below.

====== ======= ========= ==========
Band   Layer   r20       r21b
====== ======= ========= ==========
A      Metal2  84.8%     84.3%
A      Metal3  75.4%     74.1%
A      Metal4  43.8%     44.2%
A      Metal5  45.5%     43.7%
B      Metal2  88.6%     88.2%
B      Metal3  78.4%     78.5%
B      Metal4  43.6%     43.6%
B      Metal5  40.9%     40.7%
====== ======= ========= ==========

4 Spares and revision on the final layout
=========================================

The floorplan check on r21b's final database reads::

   utilization 52.7% (cells 1361284 um2, macros 1678915 um2, core 5765307 um2)
   spare clusters 105 complete, 1050 spare cells (1.65% of 63572 synthesized logic cells), 315 tie cells
   greatest distance to a spare cluster 145.2 um, from _159404_ (82549 logic cells)
   greatest distance from a row site to a spare cluster 146.5 um, at (31.2, 1392.9) um
   check_floorplan: floorplan targets met

and the access check::

   3586 pins of 1365 spare and 16 revision cells, 1163 of them open
   check_spare_access: every pin has an access point

Its planted case, a multiplexer made again after routing, fails with
``FAIL: spare_x11_y03_mux2/A0 has no access point in the routed
database``. The planted floorplan case (a cluster removed, a spare in LIB's
halo, an input cut from its tie, a revision pair split and one taken off
VDD) fails on each. ``runs/img/r21_spares.png`` shows six clusters of band
A in green on the final layout, ``runs/img/r21_routed.png`` the routed
layout and ``runs/img/r21_ir.png`` the IR map.

The revision was proved and simulated on the RTL: ``make -C tests/equiv
check`` proves the ID register's read (634 points) and the IDCODE capture
(171 points) equal to release 1.4's, and ``make -C tests/revision check``
reads 0x48544401 and 0x14854001 with the cells as built and 0x4854445A and
0xA4854001 with five bits rewired. No metal-only ECO was carried out on
the routed database.

5 Release sign-off
==================

The second ``make signoff NUM_CORES=12``, of commit 6584c83 in r21b's
build folder, rebuilt no stage (10:40 to 11:37 UTC). Beside it ran
``signoff run signoff/htd.toml --release -j 6 --out build/release/htd``
on the same database, about 10:40 to 11:18 UTC, which gave::

   SIGNOFF PASS htd: 31 passed; not applicable: frozen, levels, faults

with rebuilt 4 of 4, slack 60 of 60 and record 24 of 24: every figure
equals the record of r21b's first sign-off run. The two sign-off runs
together needed more memory than the machine's 47 GB, and the kernel
stopped the one of ``make signoff`` after 1,215 s, when 26 of its checks
had passed (``Out of memory: Killed process 26291 (python3)``); it gave no
verdict. The project's own checks of that ``make signoff`` ran to their
end and passed:

- scan: 8 chains of 1,235 to 1,236 flip-flops, two captures, 39,125 bits
  in each of two runs, 105 spare flip-flops off the chains with their
  clock tied;
- MBIST: five runs, all 15 macros clean twice, the inverted compare
  failing all 15, a stuck-at-1 in macro 13 (word 333, bit 11) and a
  stuck-at-0 in macro 0 (word 77, bit 5) found;
- reset: 1,095 cycles checked, 0 unknown, ``in_ready`` high 516 edges
  after each release, IDCODE 0x14854001 at power-on;
- power (typical corner, standard cells): idle 6.92 mW, sustained
  114.26 mW, virus 131.68 mW, so idle is 6.1% of sustained (15% allowed)
  and the virus 1.152 times sustained;
- the IR map, the current-density check (worst 0.457 of the limit, a VSS
  Metal1 rail) and its two planted failures, the access check and its
  planted failure.

6 Release run r21c
==================

Since the second ``make signoff`` of 6584c83 gave no verdict, the release
was built once more from nothing: a fresh checkout of commit dfae7e1 (the
code of 6584c83 and r21b's ``runs/signoff.csv``) with an empty build
folder, and ``make signoff NUM_CORES=12``, 14:40 to 16:47 UTC on
2026-12-24 (a 4-thread trial on r21b's database, run r22, ran beside it until
15:51). Then,
with no other run on the machine, ``signoff run signoff/htd.toml
--release -j 12 --out build/release/htd`` on the same database, 16:47 to 17:14 UTC.

- ``make signoff``: exit status 0. Its sign-off run gave ``SIGNOFF PASS
  htd: 30 passed; not applicable: frozen, levels, faults, record``, with
  rebuilt 4 of 4, slack 60 of 60, drc 3 of 3, lvs 13 of 13 and ir 2 of 2,
  and wrote the same 22 figures as r21b (``runs/signoff.csv`` unchanged).
  The own checks passed: scan (8 chains of 1,235 to 1,236 flip-flops),
  MBIST (5 runs), reset (1,095 cycles, 0 unknown), power (idle 6.1%,
  virus 1.152 times sustained, the same report as r21b's), floorplan
  (105 clusters, 145.2 µm and 146.5 µm), access points, the views, the IR
  map (VDD 6.98 mV, VSS 6.73 mV) and current density (pins 145.21 mA
  against 145.00 mA); the planted failures of the floorplan, access and
  current-density checks failed as they must.
- ``--release``: SIGNOFF PASS: 31 passed, among them rebuilt (4 of 4) and record (24 of 24); not applicable: frozen, levels, faults
- The final DEF equals r21b's byte for byte. The GDS has the same records
  as r21b's, and only its 470 date records (BGNLIB and BGNSTR) differ.
  The layout picture, the cluster picture and the IR map equal r21b's byte
  for byte.

7 Not checked
=============

The kit's extra DRC rules, the density rules and dynamic IR drop were not
run on this layout. No ECO was routed on the final database to use a spare
or change the revision in this run.
