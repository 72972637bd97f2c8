.. ===========================================================================
.. rc_correlation.rst  pre-route wire parasitics against extraction
.. ===========================================================================

=====================================================
Wire parasitics before routing, against extraction
=====================================================

The flow estimates wire parasitics before routing from per-layer and
per-net-kind resistance and capacitance. In run r09 the repair read
+0.074 ns of setup slack on its estimates, while sign-off read −0.046 ns
on the extracted layout (r08: −0.172 ns against −1.430 ns). The values in
``flow/set_rc.tcl`` replace the platform's and were fitted on run r09's
routed database against its OpenRCX extraction.

1. Method
=========

One OpenROAD session (4 threads) ran ``scripts/rc_correlation.tcl`` on
run r09's final database with the slow Liberty views of the cells and the
four SRAMs, the func mode SDC and propagated clocks::

   ODB=build/eco_b/results/ihp-sg13g2/htd/base/6_final.odb \
   SPEF=build/signoff_r09/htd/parasitics/slow_1p08V_125C.spef OUT=build/rc_fit \
   openroad -threads 4 -no_init -exit scripts/rc_correlation.tcl

The slow SPEF is sign-off's own extraction of r09, with capacitance scaled
by 1.12 through its ``C_UNIT`` and resistance nominal. The script first
takes the 20 worst setup endpoints on that SPEF, then for each of the
83322 routed signal and clock nets the routed length per layer, the via
count and the extracted resistance and capacitance. Then it runs
``estimate_parasitics -placement`` with the platform's ``setRC.tcl`` and
again with ``flow/set_rc.tcl``, and times the same endpoints.

The per-layer values (Metal2 to Metal5) are a least-squares fit of each
net's nominal capacitance and resistance on its routed length per layer,
with the via resistance that sign-off extracts with (20 Ω on Via1 to Via4)
taken out first. Routed wires never use Metal1, which keeps the platform's
value. Placement estimates use only the ``set_wire_rc`` values, so those
were fitted as total extracted resistance and capacitance over the
estimator's Steiner length, which folds vias and detours in. The file
applies sign-off's capacitance scaling (1.12 slow, 1.0 typical, 0.88
fast) to every corner the session defines. It was loaded in a session with
slow and fast corners and in one with slow, typical and fast.

2. Fitted values
================

The fit gave the following nominal values (kΩ/µm and pF/µm).

========== ============= ============= ============= =============
Layer      R fitted      C fitted      R platform    C platform
========== ============= ============= ============= =============
Metal2     4.485E-04     1.492E-04     2.535E-03     1.691E-04
Metal3     4.451E-04     1.527E-04     1.543E-03     1.828E-04
Metal4     4.356E-04     1.554E-04     6.314E-04     1.665E-04
Metal5     4.414E-04     1.833E-04     6.841E-04     8.574E-05
signal     2.856E-03     1.687E-04     2.073E-03     1.731E-04
clock      2.495E-03     1.456E-04     2.486E-03     1.448E-04
========== ============= ============= ============= =============

The nominal wire capacitance per Steiner length is within 3% of the
platform's. The gap at the slow corner is mostly sign-off's 12% scaling,
which the platform's file does not apply, and the via resistance, which
is 2 Ω there and 20 Ω in sign-off's extraction.

3. Results
==========

The table gives the setup slack (ns) of the 20 worst endpoints of the
extracted run at the slow corner, func mode. The extracted worst, −0.046 ns,
is the one sign-off reported for r09.

=============================================== ======== ======== =========
Endpoint                                        Platform Project  Extracted
=============================================== ======== ======== =========
u_inv.operand_a[18]$_DFFE_PN0P_/D                0.207    0.009   −0.046
u_inv.operand_a[10]$_DFFE_PN0P_/D                0.276    0.064   −0.039
u_regs.entry_data[96]$_DFFE_PN0P_/D              1.461    0.967   −0.022
u_inv.operand_a[20]$_DFFE_PN0P_/D                0.251    0.054   −0.019
u_regs.entry_data[64]$_DFFE_PN0P_/D              1.457    0.964   −0.008
u_regs.entry_data[32]$_DFFE_PN0P_/D              1.473    0.981    0.007
u_regs.entry_data[0]$_DFFE_PN0P_/D               1.473    0.980    0.009
u_inv.operand_a[21]$_DFFE_PN0P_/D                0.224    0.034    0.018
u_inv.operand_a[15]$_DFFE_PN0P_/D                0.276    0.083    0.035
u_inv.operand_b[22]$_DFFE_PN0P_/D                0.334    0.136    0.053
u_inv.operand_b[19]$_DFFE_PN0P_/D                0.278    0.073    0.073
u_inv.u_fma.s3_magnitude[66]$_DFF_PN0_/D         0.478    0.299    0.102
u_inv.operand_b[20]$_DFFE_PN0P_/D                0.352    0.152    0.103
u_inv.operand_a[17]$_DFFE_PN0P_/D                0.318    0.129    0.104
u_inv.u_fma.s3_magnitude[58]$_DFF_PN0_/D         0.524    0.254    0.117
u_inv.operand_b[14]$_DFFE_PN0P_/D                0.328    0.125    0.131
u_inv.operand_a[12]$_DFFE_PN0P_/D                0.336    0.144    0.135
u_inv.operand_a[9]$_DFFE_PN0P_/D                 0.381    0.178    0.144
u_inv.operand_a[13]$_DFFE_PN0P_/D                0.327    0.137    0.145
u_inv.operand_b[12]$_DFFE_PN0P_/D                0.350    0.151    0.145
=============================================== ======== ======== =========

The error of each estimate against extraction over these endpoints is
summarized below (ns, estimate minus extracted).

============ ========== ===============
Estimate     Mean error Worst abs error
============ ========== ===============
Platform     +0.496     1.482
Project      +0.236     0.989
============ ========== ===============

The per-net comparison covers every routed net with more than 0.1 fF of
extracted wire capacitance, grouped by the layer that carries most of its
length. The figure is the mean ratio of estimated to extracted nominal
wire capacitance.

======= ====== ======== =======
Layer   Nets   Platform Project
======= ====== ======== =======
Metal2  36476  1.264    1.232
Metal3  41000  1.032    1.006
Metal4  2613   1.120    1.093
Metal5  3049   1.034    1.009
======= ====== ======== =======

4. Discussion
=============

The new values halve the mean error and bring the ``u_inv`` operand paths
to within 0.06 ns of extraction, still on the optimistic side. The four
``u_regs.entry_data`` endpoints stay about 1 ns optimistic with either
file. A per-unit-length model cannot close that gap, so those paths are
routed differently from their Steiner estimate. Their nets were not
examined in this run. Short nets on Metal2 are overestimated by about a
quarter on average, which matters little for timing.

5. Not run
==========

The flow has not yet been run with the new file, and no sign-off ran on
it. Only the slow corner in func mode was compared, and only placement
estimates. Global-route estimates, which use the per-layer values, were
not compared. The fit was made on one design and one run (r09).

ORFS reads this file through ``LAYER_PARASITICS_FILE``, but its detailed
placement step sources the platform's ``setRC.tcl`` directly after loading
the design, so that step still uses the platform's values.
