.. ===========================================================================
.. integration.rst  outline, pins, supplies, clocks and test for the chip
.. ===========================================================================

========================
htd block: integration
========================

1 Block
=======

The htd block is one flat hard block in the IHP SG13G2 kit. It holds 15 kit
SRAMs in four rows and, in run r25, 89,237 placed standard cells besides
filler at 53.3% utilization, among them 4,449 antenna diodes and 1,365 spare and tie
cells for metal-only ECOs (section 10). Signals route on Metal2 to Metal5,
and the power grid uses Metal1 and Metal5 to TopMetal2 over the whole core.
The pixel stream enters on the west edge, scores leave on the east edge,
and the test access port and scan ports sit on the south edge. The ports
and their protocols are given in the interface document (htd block:
interfaces), and the grid is derived in the specification (htd block:
specification), section 8.

The block is signed off at run r25, which puts antenna diodes at the
SRAMs' pins and sets the supply rings 5 µm apart. Its abstract differs from
that of runs r14 to r24 only in the VDD ring and its five pins, 3 µm
further out, and in the obstruction's north edge (section 2); every signal
pin is where it was. The committed abstract and timing models are those of
run r25. Figures of sections 2 to 8 that a later run can change are given
for run r18b, the layout of releases 1.3 and 1.4, unless another run is
named with them; sections 9 to 11 give r25's.

2 Outline
=========

The die is a 3:2 rectangle whose margin holds the supply rings. Its sizes in
run r25's final layout are listed below. Die, core, margin and the VSS ring
are as in runs r14 to r24; the VDD ring lies 3 µm further out since r25,
so that the two rings stand 5 µm apart.

========================= ============================================
Item                      Value
========================= ============================================
Die                       3,016.32 × 2,010.96 µm (6.07 mm²), origin
                          at the lower left corner
Core                      (30.24, 30.24) to (2,986.08, 1,980.72) µm,
                          2,955.84 × 1,950.48 µm (5.77 mm²)
Margin                    30.24 µm on every side
VDD ring (outer)          TopMetal1 and TopMetal2, 10 µm wide, from
                          3.24 to 13.24 µm inside the die edge
VSS ring (inner)          TopMetal1 and TopMetal2, 10 µm wide, from
                          18.24 to 28.24 µm inside the die edge
Signal layers             Metal2 to Metal5
Supply layers             Metal1 rails, Metal5, TopMetal1 and TopMetal2
                          straps, with via stacks through Metal2 to
                          Metal4
========================= ============================================

The grid's straps cover the core on TopMetal1 and TopMetal2, and the rings
and rail ends fill the margin. The abstract (the LEF view) obstructs Metal1
to Metal5 over the block, from the south edge up to the outer edge of the
north VDD ring (y = 2,007.72 µm), which leaves a strip of 3.24 µm along the
north edge of the die unobstructed. On TopMetal1 and TopMetal2 it obstructs
only the supply ring and straps, cut back at the supply pins, so that a chip
wire can reach the supply pins and cross the block between the straps on
these two layers.

3 Signal pins
=============

Each group of pins is kept to one edge by the pin constraints, and the
placer then fixes the pins within the allowed span. The allowed spans and
the positions in r16's final layout are given below (r16's abstract equals
r14's byte for byte). West and east pins are
0.72 × 0.20 µm on Metal3 at a 0.84 µm pitch, and south pins are
0.20 × 0.72 µm on Metal2, at least 0.96 µm apart. Every pin touches the die
edge.

====== ==================================== ======================== =====================
Edge   Ports                                Allowed span (µm)        Placed in r16 (µm)
====== ==================================== ======================== =====================
West   ``clk``, ``rst_n``, ``in_data``,     y from 241.58 to 794.14  y from 736.26 to
       ``in_valid``, ``in_last``,           (band B, 20 µm clear of  793.38, 69 pins
       ``in_ready``                         the macro rows)
East   ``out_data``, ``out_valid``,         y from 241.58 to 794.14  y from 764.82 to
       ``out_last``, ``out_ready``                                   793.38, 35 pins
South  ``jtag_tck``, ``jtag_tms``,          x from 743.07 to 783.07  x from 743.52 to
       ``jtag_tdi``, ``jtag_trst_n``,       (channel between STAGE   782.88, 23 pins
       ``jtag_tdo``, ``test_mode``,         and CORR3)
       ``scan_en``, ``scan_in``,
       ``scan_out``
====== ==================================== ======================== =====================

The port budgets of section 7 assume the calibration block adjacent to the
west edge and the formatter across the die.

4 Supplies
==========

4.1 Pins
--------

Each supply net has five pins on TopMetal2, three on the north side of its
ring and two on the south side. Every pin is 12.0 µm along the edge and
10.0 µm across (the ring's width). The pin centres in run r25's final layout
are listed below; the VSS pins are where they were in runs r14 to r24, and
the VDD pins lie 3 µm further out, with their ring.

====== ====== ========== ===========
Net    Side   x (µm)     y (µm)
====== ====== ========== ===========
VDD    north  502.82     2,002.72
VDD    north  1,508.16   2,002.72
VDD    north  2,513.50   2,002.72
VDD    south  754.08     8.24
VDD    south  2,262.24   8.24
VSS    north  502.82     1,987.72
VSS    north  1,508.16   1,987.72
VSS    north  2,513.50   1,987.72
VSS    south  754.08     23.24
VSS    south  2,262.24   23.24
====== ====== ========== ===========

The VSS pins lie on the inner ring, behind the VDD ring's TopMetal2 sides. A
chip wire reaches them on TopMetal1 under the VDD ring and a TopVia2 array
onto the pin. In r16's layout, at x = 502.82 µm, a VDD TopMetal1 strap of
the block (x from 497.24 to 503.24 µm) runs under half of the north VSS pin,
which leaves about 4 µm of TopMetal1 for that connection. The VDD pins can
be reached on TopMetal2 from outside the die.

4.2 Power and pin currents
--------------------------

The power of the block at the typical corner (1.20 V, 25 °C) is given below.
The macro power comes from the kit's typical SRAM model and is an estimate.

=========================================== ============ ==================
Workload                                    Power (mW)   Run
=========================================== ============ ==================
Virus window, total                         176.9        r18b sign-off
Virus window, of which SRAMs (estimate)     44.0         r18b sign-off
Sustained scoring, standard cells only      116.5        r18b power check
Idle, standard cells only                   6.8          r18b power check
=========================================== ============ ==================

The virus window draws 147.4 mA. With the five pins of a net held at one
voltage, the current divides among them as below (r18b, computed by
``scripts/grid_budget.py`` from the sign-off's IR network). A chip grid that
holds the pins at unequal voltages moves current between them.

=========== ====== ========== ==========
Pin x (µm)  Side   VDD (mA)   VSS (mA)
=========== ====== ========== ==========
502.82      north  26.4       25.7
1,508.16    north  25.5       25.2
2,513.50    north  24.8       24.9
754.08      south  36.8       37.0
2,262.24    south  33.8       34.6
=========== ====== ========== ==========

4.3 IR budget
-------------

The specification allows 2% static drop on each rail at 1.25 times the
virus's power, which is 1.6% at the virus's own power, 19.2 mV of 1.20 V.
It gives the whole limit to the block, measured from its pins held at the
supply. The block's own drop and what it leaves of the limit are given below
for r18b.

=================================== ============ ============
Figure                              VDD          VSS
=================================== ============ ============
Block drop at the virus's power     6.90 mV      6.36 mV
                                    (0.57%)      (0.53%)
Left of 19.2 mV                     12.30 mV     12.84 mV
Block drop at 1.25 times that power 8.62 mV      7.94 mV
Left of 2% (24.0 mV)                15.38 mV     16.06 mV
=================================== ============ ============

The chip grid's drop up to the pins is outside the block's limit. If the
chip counts this block's budget from the pads instead, its grid may take at
most the margin left above, 12.30 mV on VDD and 12.84 mV on VSS at the
virus's power, and must deliver the pin currents of 4.2. Only static drop at
the typical corner was analysed.

4.4 Current density
-------------------

At 1.25 times the virus's power every branch of the block's grid stays
within the kit's DC current-density limits (specification, section 8.6).
The ratios that matter to the chip grid are at the pins and the ring, given
below for release 1.4's layout (run r20; r18b's sign-off output, of the
same layout, gives the same ratios).

======================================== ============ ============
Figure at 1.25 times the virus's power   VDD          VSS
======================================== ============ ============
Worst pin current (south, x 754.08 µm)   46.0 mA      46.2 mA
Pin, 10 µm of TopMetal2 at 16 mA/µm      0.288        0.289
TopMetal2 ring beside that pin           0.154        0.161
TopVia2 arrays under the ring            0.050        0.061
Worst ratio in the block                 0.450        0.283
======================================== ============ ============

A chip wire that brings a south pin's current must carry 46.2 mA at
1.25 times the virus, which on TopMetal2 needs 2.9 µm of width and on
TopMetal1 3.1 µm. The limits are read per µm of width and per cut, and the
check does not cover the chip's grid outside the pins.

5 Clocks
========

The block has two clock inputs with no phase relation between them. Their
periods and the margins that the block assumed are given below.

========= ============ ================================ =================
Clock     Port         Period                           Uncertainty
========= ============ ================================ =================
``clk``   ``clk``      8.333 ns (120 MHz) in func and   0.25 ns setup,
                       mbist, 40 ns (25 MHz) in shift   0.05 ns hold
``tck``   ``jtag_tck`` 80 ns (12.5 MHz)                 0.25 ns setup,
                                                        0.05 ns hold
========= ============ ================================ =================

``clk`` and ``tck`` are asynchronous. The only crossings are the MBIST start
and its settings (TCK to core, two-flop synchronizer) and the MBIST done flag
with its results (core to TCK, two-flop synchronizer), each bounded to
8.333 ns inside the block. The chip must treat the two clocks as
asynchronous at this block, and TCK may run at any time, including during
functional operation.

The port budgets of section 7 count from the mean arrival of the clock at
the block's registers, not from the clock pin. The chip's clock tree must
therefore balance the block's insertion delay against the registers of the
neighbours. The insertion delay below is the mean clock arrival at the
block's registers on port paths, as r18b's sign-off run measured it. These
registers lie within 0.250 ns of the mean (r18b, slow corner; r16: 0.321 ns).

=========== ======================= ======================= ======================
Clock       Slow, 1.08 V, 125 °C    Typical, 1.20 V, 25 °C  Fast, 1.32 V, −40 °C
=========== ======================= ======================= ======================
``clk``     2.84 ns                 1.82 ns                 1.25 ns
``tck``     0.85 ns                 0.54 ns                 0.36 ns
=========== ======================= ======================= ======================

6 Resets
========

``rst_n`` resets the core clock domain. It asserts asynchronously and is
released through a two-flop synchronizer, so the core and data-path resets
lift on the second rising edge of ``clk`` after ``rst_n`` rises. The
sequence below brings the block up after power-on.

==== ========================================== =========================================
Step Action                                     Result
==== ========================================== =========================================
1    Hold ``rst_n`` and ``jtag_trst_n`` low     TAP in Test-Logic-Reset with IDCODE,
     while the supplies settle                  and ``in_ready`` and ``out_valid`` low,
                                                with or without a clock
2    Run ``clk`` and raise ``rst_n``            core reset lifts on the second ``clk``
                                                edge
3    Offer the first beat                       correlation memories cleared in 512
                                                cycles, and the beat taken by edge 516
                                                after the release (r18b reset check)
4    Raise ``jtag_trst_n`` with ``jtag_tms``    TAP stays in Test-Logic-Reset
     high
5    Load signatures and registers, then        as the interface document gives,
     stream pixels                              sections 2 and 3
==== ========================================== =========================================

Every TAP register leaves reset in Test-Logic-Reset, which TMS high holds, so
a release of ``jtag_trst_n`` near a TCK edge changes no state. A TAP reset
aborts a running MBIST and leaves the data path running. A core reset leaves
the TAP and its instruction alone, and clears MBIST_STATUS. In test mode (``test_mode`` high) the
synchronizer is bypassed and ``rst_n`` drives the core resets directly, so
the tester must hold ``rst_n`` high while the chains shift. Both reset inputs
are bounded to 8.333 ns from the pin inside the block.

7 Port budgets
==============

Each stream port is given part of the clock period, and the neighbour takes
the rest. The budgets below hold in func and mbist mode, and the same delays
are applied in shift mode. Every input is timed as driven by a
``sg13g2_buf_4``. Every minimum delay is 0 ns, which means that a neighbour's
data must not change before the clock edge at the block's registers.

============================ ========= ===================== ============ ==========================
Ports                        Clock     Budget outside the    Load         Left inside the block
                                       block (ns)            assumed
============================ ========= ===================== ============ ==========================
``in_data``, ``in_valid``,   ``clk``   input 3.3             10 fF        8.333 − 0.25 − 3.3 =
``in_last``                                                               4.78 ns
``in_ready``                 ``clk``   output 4.2            10 fF        3.88 ns
``out_data``, ``out_valid``, ``clk``   output 4.2            20 fF        3.88 ns
``out_last``
``out_ready``                ``clk``   input 4.2             20 fF        3.88 ns
``jtag_tms``, ``jtag_tdi``   ``tck``   input 30.0, at the    10 fF        49.75 ns
                             (pin)     pin
``jtag_tdo``                 ``tck``   output 30.0, at the   10 fF        10 ns of the half period
                             (pin)     pin                                after the falling edge
``scan_in``, ``scan_en``,    ``clk``   40% of the period     10 fF        23.75 ns each way in shift
``scan_out``                           each way (16 ns in
                                       shift)
``rst_n``, ``jtag_trst_n``   none      asynchronous          10 fF        8.333 ns from the pin
============================ ========= ===================== ============ ==========================

In shift mode ``scan_en`` reaches the last scan enable of its tree with
19.24 ns of setup slack at the slow corner and 0.25 ns of hold slack at the
fast corner (run r24, by an OpenSTA query of the final database with the
sign-off parasitics). The slow timing model gives it a setup time of
1.36 ns and a hold time of 1.53 ns to ``clk``.

The neighbours must therefore provide the following.

================== ===========================================================================
Neighbour          Must provide
================== ===========================================================================
Calibration block  ``in_data``, ``in_valid`` and ``in_last`` within 3.3 ns of the clock at the
                   block's registers, driven at least as strongly as ``sg13g2_buf_4``, and
                   capture of ``in_ready`` within 4.2 ns including its wire and setup
Formatter          capture of ``out_data``, ``out_valid`` and ``out_last`` within 4.2 ns
                   including the wire across the die, and ``out_ready`` within 4.2 ns of the
                   clock
Chip clock         ``clk`` at 120 MHz (25 MHz in shift) with jitter and skew to the neighbours
                   within 0.25 ns for setup and 0.05 ns for hold, balanced to the insertion
                   delay of section 5
Test controller    ``jtag_tck`` at 12.5 MHz at most, ``jtag_tms`` and ``jtag_tdi`` within
                   30 ns of the rising TCK edge, ``jtag_tdo`` sampled on the next rising edge
Tester, pad ring   ``scan_in`` and ``scan_en`` within 16 ns of the shift clock (40% of the
                   period), capture of ``scan_out`` within 16 ns, and ``test_mode`` held
                   static during a mode
================== ===========================================================================

8 Test access
=============

8.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0b0101. The instruction and MBIST_CTRL are latched on the falling TCK edge in
Update-IR and Update-DR. Its instructions are listed below. The boundary register belongs to
the chip's pad ring, so EXTEST and SAMPLE select BYPASS here.

=========== ====== ============== =======================================
Instruction Code   Data register  Length
=========== ====== ============== =======================================
EXTEST      0b0000 BYPASS         1
IDCODE      0b0001 IDCODE         32, value 0x14854001 (reset instruction)
MBIST_CTRL  0b0010 MBIST_CTRL     8
MBIST_STAT  0b0011 MBIST_STATUS   32
SAMPLE      0b0100 BYPASS         1
BYPASS      0b1111 BYPASS         1
others             BYPASS         1
=========== ====== ============== =======================================

The manufacturer field of IDCODE is zero, a constant of the RTL, and is
left to the chip integrator. The version field (bits [31:28]) is the low
four bits of the revision, which is set in metal (section 10.2), so the
chip's BSDL file must follow the block's revision.

8.2 Scan
--------

The flow replaces the flip-flops by scan flip-flops and stitches them into
8 chains after placement. In r24 the chains hold 1,234 to 1,235 flip-flops
each. They shift at 25 MHz with ``test_mode`` and ``scan_en`` high, and
capture with ``test_mode`` high and ``scan_en`` low. In test mode every clock
gate is open and the reset synchronizer is bypassed. ``scan_out`` is gated
with ``test_mode`` and reads low in functional operation. The 736
flip-flops that capture SRAM outputs capture unknown data, since the SRAMs
are in no chain, and the pattern set must mask them (as the scan check
of r18b does). ``test_mode`` and ``scan_en`` must be low in func and mbist
operation.

8.3 Memory BIST
---------------

MBIST is run over the TAP. A rise of the start bit of MBIST_CTRL (bit 0,
written on the falling TCK edge in Update-DR) starts a run of March C- on the
group in bits 3:1, or on all four groups in turn. The block drops
``in_ready`` within 8 ``clk`` cycles of that edge, finishes the output packet in flight and at most one more that follows it
without a gap, and holds its data path in reset for the run. MBIST_STATUS
then reports done (bit 0), any failure (bit 1), the failing macros (bits
16:2), the first failing macro and address, and an abort. The field layout and the macro numbers are given in the interface
document, section 7. ``clk`` may run at up to 120 MHz during a run, since
mbist mode is timed at 8.333 ns.

9 Timing model
==============

The block's timing and its timing model use the three corners listed
below.

=========== ==================== ==================== ==========================
Corner      Standard cells       SRAMs                Wire capacitance
=========== ==================== ==================== ==========================
Slow        1.08 V, 125 °C       1.08 V, 125 °C       12% over nominal
Typical     1.20 V, 25 °C        1.20 V, 25 °C        nominal
Fast        1.32 V, −40 °C       1.32 V, −55 °C       12% under nominal
=========== ==================== ==================== ==========================

The kit characterizes its SRAMs at −55 °C for the fast corner, and the fast
corner pairs them with −40 °C cells. The worst slack of r25's sign-off run
in func mode at each corner is given below, the layout of the committed
timing models (run r24: +0.310, +1.957 and +2.686 ns setup; +0.042, +0.037
and +0.025 ns hold).

=========== =============== ==============
Corner      Setup (ns)      Hold (ns)
=========== =============== ==============
Slow        +0.237          +0.054
Typical     +2.007          +0.028
Fast        +2.727          +0.016
=========== =============== ==============

A timing model holds only the arcs at the ports. The chip's timing does not
see the following.

- The paths inside the block are signed off in the block alone.
- The delays are at each corner's nominal supply. Neither the block's own
  drop nor the chip grid's drop is in them.
- Coupling between the chip's wires and the block's is not modelled.
- Each mode has its own constraints. The func model is the one for chip
  timing, and shift and mbist differ by case analysis and the ``clk`` period.
- The asynchronous inputs and the crossings between ``clk`` and ``tck`` are
  bounded by exceptions inside the block and have no arcs in the model.
- ``scan_en`` has its setup and hold arcs to ``clk``, since the models are
  written with it free. ``test_mode`` is held at 0, so ``scan_out``, which it
  gates, has no arc, and shift-mode timing of ``scan_out`` comes from the
  shift constraints with the netlist and parasitics.
- The chip applies its own clock uncertainty and derates at the ports.

10 ECO readiness
================

From release 1.5 the base layers hold what a metal-only ECO needs: clusters
of spare cells over all the logic, and revision cells that set the ID
register's revision and the IDCODE's version in metal. The specification
derives both (sections 8.7 and 8.8). The figures are run r21's, which r21b repeated.

10.1 Spare clusters
-------------------

There are 105 clusters on a grid of 14 columns of 211.13 µm and ten rows of
tiles that follow the bands and macro rows: 84 clusters in the bands, 4 in
R1 beside and between INV0 to INV2, 10 in R2 and R3 beside the macros and in
the two channels, and 7 in R4 over STAGE and between CORR3 and COEF3. Every
logic cell of the final layout lies within 145.1 µm of a complete
cluster. Each cluster holds the cells below, with every input tied low by
the cluster's three ``sg13g2_tielo`` cells and every other output open. The
flip-flop's reset is tied low, so it holds Q at 0, and it is on neither the
clock tree nor a scan chain.

=================== ======== ===================================
Cell                Count    Instance names
=================== ======== ===================================
``sg13g2_nand2_1``  2        ``spare_xCC_yRR_nand2_a``, ``_b``
``sg13g2_nor2_1``   2        ``spare_xCC_yRR_nor2_a``, ``_b``
``sg13g2_inv_1``    1        ``spare_xCC_yRR_inv_a``
``sg13g2_inv_4``    1        ``spare_xCC_yRR_inv_b``
``sg13g2_a21oi_1``  1        ``spare_xCC_yRR_aoi21``
``sg13g2_mux2_1``   1        ``spare_xCC_yRR_mux2``
``sg13g2_buf_2``    1        ``spare_xCC_yRR_buf``
``sg13g2_dfrbp_1``  1        ``spare_xCC_yRR_dff``
``sg13g2_tielo``    3        ``spare_xCC_yRR_tie_a`` to ``_c``
=================== ======== ===================================

CC is the tile's column, 00 to 13 from the west, and RR its row, 00 to 09
from the south. The tie cells ``tie_a`` to ``tie_c`` drive the nets
``spare_xCC_yRR_low_a`` to ``low_c``. In OpenROAD,
``get_cells spare_*`` finds every spare and ``get_cells spare_x05_y07_*``
one cluster; the final DEF gives their places. Every spare is FIRM and
dont_touch.

An ECO that uses a spare works on the routed database in this order
(the sign-off command's help on closing, section "ECOs", gives the routing
commands):

1. Clear dont_touch on the spares it uses, because OpenROAD refuses to
   connect or disconnect a pin of a dont_touch cell (ODB-0369, ODB-0370).
2. Disconnect their inputs from the tie nets and connect the new nets.
   A tie cell left with no load may stay.
3. Run ``global_connect``, which skips dont_touch cells, and set dont_touch
   again.
4. Destroy the wires of every net that changed and route them again
   (``global_route -start_incremental`` and ``-end_incremental``, then
   ``detailed_route``).

Every pin of every spare has a router access point in the routed database
(``scripts/check_spare_access.tcl``, run by ``make signoff``). A flip-flop
taken into use needs its clock from a leaf of the tree and its reset from
the core reset, since a cluster has no tie-high, and it stays outside scan.

A metal-only ECO may change the wiring on Metal1 to Metal5 and the vias
Via1 to Via4. It must not move or change any cell, and must keep the Metal1
rails, the Metal5 straps and the TopMetal1 and TopMetal2 grid, so the pins
and the abstract stay as they are. Keeping the reroute to the lower metals
changes fewer masks. The changed netlist then needs new timing models, and
a sign-off run whose ``[frozen]`` table lists the changed spares and
revision cells under ``except``.

10.2 Revision
-------------

The ID register reads 0x485444 followed by the revision, and the IDCODE's
version is the revision's low four bits. At release the revision is 0x01,
so the ID register reads 0x48544401 and the IDCODE 0x14854001. Each bit is
a pair of tie cells, ``u_rev.u_bitN.tie_hi`` and ``u_rev.u_bitN.tie_lo``,
side by side and dont_touch, one of which drives the bit's net
``u_rev.u_bitN.q``.

To set another revision, each bit that changes has its net moved from the
output of one cell of its pair (``L_HI`` of ``tie_hi`` for 1, ``L_LO`` of
``tie_lo`` for 0) to the other's, with dont_touch cleared around the edit
as in 10.1. The net's wires are destroyed and routed again. No cell and no
other net changes. The RTL of the new revision swaps the bit's module in
``rtl/htd_revision.sv``, so that sign-off's RTL and equivalence checks see
the same value. JTAG gives the version four bits, so revisions 16 apart
share an IDCODE, and only the ID register tells them apart.

``make revision-eco REVISION=HH`` makes this change on a copy of the final
database in ``build/revision_eco`` (``flow/revision_eco.tcl``), with the
flow's final report and GDS, and then checks the result: the DEF against
the released one (``scripts/compare_metal_eco.py``: no cell, pin or supply
shape changed, only the bits' nets reconnected, and the changed layers
listed), sign-off's layout and timing checks, and the reset bench, which
must read the new ID register and IDCODE and reject them against revision
01. Run r22 set revision 0x02 so (runs/r22_revision_eco.rst). The detailed
router then also routed again the 58 nets with the clock tree's
non-default rule and two other signal nets, on Metal2 to Metal4 and Via1
to Via3, so that change needs the masks of Metal1 to Metal4 and Via1 to
Via3; Metal5 and Via4 were unchanged, and setup and hold moved by 3 ps at
most. The chip team should expect such a change to touch the clock trunks'
wiring unless the changed nets are routed alone and spliced into the
layout, which has not been tried.

11 Known limitations
====================

The block is signed off at run r25, with an empty pending list. The points
below remain for the chip team.

The worst SRAM output in r25 at the slow corner (``u_corr0`` ``A_DOUT[5]``)
carries 51.17 fF against 64 fF. The setup margin at the slow corner is
0.237 ns, on input-port paths into ingest that carry the port budgets of
section 7, and the hold margin at the fast corner 0.016 ns, at an SRAM
address input. The kit's 272 extra DRC rules ran to their end on r18b's
GDS, the layout of release 1.4, with no marker (run r20, section 3); the
GDS of runs r24 and r25 was not run through them. Of the kit's recommended
rules, those of its four top-metal tables pass on r25's GDS, TM2.bR among
them, and a stricter copy of its antenna deck, which counts the SRAMs' own
wire and gates and a diode only from the layer that joins it, finds no
marker. The density checks were not run, and dynamic IR drop was not
analysed. Current density is within the kit's limits at 1.25 times the
virus's power (4.4, r18b; 0.310 of the limit at worst in r25). A metal-only revision change was routed on a copy of
release 1.5's final database (run r22, 10.2); no spare has been taken into
use there. The access to
the VSS pins (4.1) is not an item of the pending list.
