.. ===========================================================================
.. r03_tree_and_global_route.rst  scan, clock tree and global route trial
.. ===========================================================================

=================================================
Run r03: scan, clock tree and global route trial
=================================================

The stages after placement ran for the first time, on a copy of r02's placed
database (RTL of commit 19c3e4f), in their own work folder with 4 threads:
scan stitching (``flow/scan_stitch.tcl``), the clock tree with the macros'
clock pins taken off the tree and hung on short branches after their unit's
gate (``flow/cts_prepare.tcl``, ``flow/cts_repair.tcl``), repair at both
corners, and global routing with layer adjustments of 0.65, 0.50, 0.15 and
0.15 on Metal2 to Metal5. Detailed routing, fill and GDS were not run.

The eight chains hold 1,207 to 1,209 flip-flops each (9,665 in all), and the
67 TCK-domain flip-flops of the TAP are off them. ``scripts/check_scan.tcl``
traces every chain from port to port, and it failed on the unstitched
database and on a copy with the reset synchronizer's stages swapped.

Register clock latency at the slow corner is 3.19 to 4.04 ns (mean 3.48 ns).
Every macro is clocked ahead of its capture flip-flops, by 0.29 ns (LIB) to
1.09 ns (CORR0 to CORR3). Global routing found no overflow on any layer, and
none in the two channels through R2 and R3, so design review finding R9
holds. The congestion map is ``img/r03_congestion.png``, whose hottest areas
are the FMA in the middle of band A and the row under the R3 macros' pins.

The table gives setup and hold (WNS / TNS in ns) from
``scripts/tree_timing.tcl`` with propagated clocks, after the tree and after
global routing with repair at that stage (a second trial folder).

====== ====== ================= ================= ================= =================
Mode   Corner Tree, setup       Tree, hold        Routed, setup     Routed, hold
====== ====== ================= ================= ================= =================
func   slow   −0.200 / −1.133   +0.053 / 0        −0.091 / −0.312   −0.021 / −0.022
func   fast   +2.104 / 0        +0.050 / 0        +2.245 / 0        −0.026 / −0.175
shift  fast   +5.184 / 0        +0.050 / 0        +5.922 / 0        −0.026 / −0.175
====== ====== ================= ================= ================= =================

Without repair at global routing the slow-corner setup was −0.423 ns, so the
configuration now repairs there. The worst setup path after routing runs from
LIB's capture register across the channel into the FMA's operand register,
and the worst hold is into LIB itself, which is clocked only 0.29 ns early.
Shift and mbist at the slow corner were not timed on the repaired database.

Open points for the next run: LIB's clock branch and the drain and library
paths across the channel; the 2.25 ns of skew between the ungated tree and the
clock gates' own clock pins, which costs the gate-enable paths; port-register
skew at ingest (0.43 ns) and egress (0.72 ns), not yet held to sign-off's
rule; filler and antenna cells before detailed routing.
