.. ===========================================================================
.. spec.rst  htd specification, floorplan and clocking
.. ===========================================================================

=========================
htd block: specification
=========================

1 Design
========

The htd block scores every pixel of a pushbroom hyperspectral sensor against
16 spectral filters and sends the 16 scores downstream. It sits in a
small-satellite payload processor between the calibration block and the
downlink formatter. Filters 0 to 7 are constrained energy minimization (CEM)
weight vectors for target signatures 0 to 7. Filters 8 to 15 are orthogonal
subspace projection (OSP) filters for target signatures 8 to 15, each
annihilating the m loaded background signatures (m from 0 to 8). The method
follows "Multiparadigm Space Processing for Hyperspectral Imaging", sections 3
and 5.

A pixel has 60 signed 16-bit band samples. A strip is 1 to 64 lines of 2 to
1,024 pixels. For each strip k the block does four things.

1. It accumulates the autocorrelation sum R(k), the sum of x xᵀ over the
   strip's pixels, exactly in 48-bit integers.
2. It scores every pixel of strip k with filter set F(k-2).
3. At the strip's end it converts R(k) to FP32 and moves it into the
   inversion memories, clearing the accumulators.
4. It forms F(k) within 400,000 cycles of the strip's last pixel, for strips
   of at least one 1,024-pixel line, and writes it into the free coefficient
   bank once scoring has begun strip k+1. With shorter strips a set can wait
   for the one before it.

The ports, packets and registers are given in the interface document
(doc/interface.rst). This document gives the numbers, the units and the
physical plan.

1.1 Main figures
----------------

The main figures of the block are listed below, with the section that derives
each.

================================ ======================= =========
Figure                           Value                   Section
================================ ======================= =========
Core clock                       120 MHz (8.333 ns)      6
Pixel period, sustained          480 cycles (520 max)    9
Filter update to notice          278,535 cycles (max)    9.2
Correlation lanes (LANES)        4                       5.2
Macros                           15, 1.68 mm²            5
Standard cells, synthesized      63,460 (31,000 planned) 5
Core                             2,955.84 × 1,950.48 µm  8.1
Static IR limit at virus power   1.6% of 1.20 V          8.4
================================ ======================= =========

2 Operation
===========

After a core reset the block clears its correlation memories (512 cycles),
empties the library and starts scoring in the no-set state. The host then
loads the target and background signatures and BG_COUNT, sets LINE_LEN and
STRIP_LINES, and streams pixels. Each strip's R is drained into the inversion
unit at the strip's end. The inversion unit forms the set and writes it into
the free coefficient bank pair. Scoring changes to set k at the first pixel of
strip k+2 and waits there until set k is written or reported failed, so the
pairing of sets and strips never depends on timing.

CEM weights w = R⁻¹d / (dᵀR⁻¹d) do not depend on the scale of R, so the sum is
never divided by the pixel count. OSP filters q = P⊥d / (dᵀP⊥d), with
P⊥ = I − U(UᵀU)⁻¹Uᵀ, do not depend on R. They are formed only when the library
has changed since they were last formed, whatever the version reads (and
always at the first set after a reset), and are kept, quantized, in spare words of the library memory.
Both kinds score their own target signature as 1.0.

3 Numerics
==========

Every operation below is defined exactly. The reference model (``model/``)
and the RTL follow the same operations in the same order, so that every
score, coefficient and flag matches bit for bit.

3.1 Integer formats
-------------------

============================ ==============================================
Quantity                     Format
============================ ==============================================
Band sample, signature       signed 16-bit
Autocorrelation entry R(i,j) signed 48-bit, exact (64 × 1,024 pixels of
                             products below 2³⁰ stay below 2⁴⁶)
Coefficient                  signed 16-bit, with a 6-bit filter exponent E
Score accumulator            signed 38-bit (60 products below 2³⁰)
Score                        signed Q2.13, 16-bit
============================ ==============================================

Malformed and padding pixels count as all-zero samples. The correlation sum
is R(i,j) = Σ x_i x_j over the strip's pixels for i ≤ j.

3.2 Floating point
------------------

The inversion unit has one primitive operation, fma(a, b, c), the value
a × b + c computed exactly and rounded once. All values are IEEE 754 binary32,
with these rules.

- An input whose exponent field is 0 is zero, whatever its fraction and
  sign.
- Infinities and NaNs as inputs follow IEEE 754. Every NaN result is
  0x7FC00000.
- The exact result is rounded to a 24-bit significand, to nearest with ties to
  even, as if the exponent were unbounded. A rounded magnitude below 2⁻¹²⁶
  becomes +0, and one of 2¹²⁸ or more becomes an infinity of the result's
  sign.
- Every zero result is +0, including an exact zero and a flushed one.

A product is written fma(a, b, +0), and −x is x with its sign bit inverted.
Magnitudes are compared as the unsigned 31-bit value of bits 30:0, so that an
infinity exceeds every finite value and a NaN exceeds an infinity.

An int48 or int16 value is converted to binary32 by rounding to nearest with
ties to even. Zero becomes +0.

The reciprocal recip(d) of a value d with biased exponent e_d and fraction
bits f starts from a seed x₀. Its sign is that of d, its biased exponent is
253 − e_d, and its 24-bit significand is ⌊2³¹ / (129 + 2i)⌋, where i is
f[22:17], the top six fraction bits. When e_d is 253 or more, x₀ is +0. Two
Newton-Raphson steps follow, each being e = fma(−d, x, 1.0) and then
x = fma(x, e, x). The result is the last x.

3.3 Gauss-Jordan inversion
--------------------------

The same procedure inverts the 60 × 60 matrix A (the converted R) and, for
OSP, the m × m background Gram matrix G. It is in-place Gauss-Jordan with
diagonal pivoting, which suits symmetric positive semidefinite matrices. A
pivot exchanges no rows, so a band that is lost removes only its own row and
column.

For an n × n matrix A, the threshold is t = D × 2⁻²⁰, where D is the largest
magnitude on A's diagonal before any step. t is formed by subtracting 20 from
D's biased exponent, and is +0 when that exponent is 20 or less. Every band
starts unpivoted, and n steps follow.

1. The pivot p is the unpivoted band whose diagonal A(p,p) has the largest
   magnitude, the lowest index winning a tie.
2. If the magnitude of A(p,p) is at most t, every unpivoted band is lost, and
   the procedure ends.
3. r = recip(A(p,p)).
4. The pivot row is P(j) = fma(A(p,j), r, +0) for j ≠ p, and the
   multipliers are F(i) = A(i,p) for i ≠ p, both from A before this step.
5. For i ≠ p and j ≠ p: A(i,j) = fma(−F(i), P(j), A(i,j)).
6. A(p,j) = P(j) for j ≠ p, A(i,p) = fma(−F(i), r, +0) for i ≠ p, and
   A(p,p) = r. Band p is pivoted.

Afterwards every entry in the row or column of a lost band is read as +0.
When every band is lost the inversion has failed. A failed CEM inversion
leaves no set, and the notice reports it. A failed Gram inversion is not an
error, since the backgrounds are then all zero and P⊥ = I.

3.4 CEM filters
---------------

For each target t from 0 to 7, with d(j) the conversion of signature t's
sample j (an empty slot reads as zero), the steps are these, with loops over
i and j from 0 to 59 in rising order.

1. u(i) = +0, then u(i) = fma(A(i,j), d(j), u(i)) for each j.
2. s = +0, then s = fma(d(i), u(i), s) for each i.
3. If s is not a positive normal number (sign 1, or exponent field 0 or
   255), filter t is zero and flagged.
4. Otherwise w(i) = fma(u(i), recip(s), +0), quantized as in 3.6.

3.5 OSP filters
---------------

With m = BG_COUNT and background a (0 to m−1) held in slot 16+a as b_a, the
steps are these, with every loop in rising order.

1. G(a,c) = +0, then G(a,c) = fma(b_a(i), b_c(i), G(a,c)) for i from 0 to 59,
   for a ≤ c, and G(c,a) = G(a,c).
2. G is inverted as in 3.3 with n = m. With m = 0 the remaining steps use
   no background.
3. For each target t from 8 to 15 with signature d:

   a. v(a) = +0, then v(a) = fma(b_a(i), d(i), v(a)) for each i.
   b. y(a) = +0, then y(a) = fma(G(a,c), v(c), y(a)) for each c.
   c. p(i) = d(i), then p(i) = fma(−b_a(i), y(a), p(i)) for each a.
   d. n = +0, then n = fma(d(i), p(i), n) for each i.
   e. If n is not a positive normal number, filter t is zero and flagged.
      Otherwise q(i) = fma(p(i), recip(n), +0), quantized as in 3.6.

3.6 Quantization
----------------

A filter vector w of 60 values is quantized to 16-bit coefficients c(i) and
one exponent E, with w(i) ≈ c(i) × 2⁻ᴱ.

1. M is the largest magnitude among the w(i). If M is zero, infinite or NaN,
   the filter is zero and flagged.
2. E = 141 − e_M, with e_M the biased exponent of M, so that M × 2ᴱ lies in
   [2¹⁴, 2¹⁵).
3. If M × 2ᴱ rounded to an integer, half away from zero, is 32,768, then E is
   reduced by one.
4. If E is below 0, the filter is zero and flagged. If E is above 63, E is 63.
5. c(i) is w(i) × 2ᴱ rounded to an integer, half away from zero.

A filter that is zero and flagged has every c(i) = 0 and E = 0.

3.7 Scores
----------

A filter's accumulator is a = Σ x(b) c(b) over the 60 bands, exact. The score
is ⌊a × 2¹³⁻ᴱ + 1/2⌋, saturated to [−32,768, 32,767]. With E of 13 or more
this is an arithmetic right shift by E − 13 after adding half of the last
place. A pixel scored with no set gives 0 for every filter.

4 Filter-set sequence
=====================

The inversion unit handles one strip at a time, in this order.

1. It takes the drain of R(k), 1,830 values, and mirrors them into A.
2. It inverts A (3.3).
3. Unless every band is lost, it asks the library to hold loads, forms the 8
   CEM filters (3.4), and records the library version.
4. If the library has changed since the stored OSP filters were formed (a
   flag that every library change sets and the formation clears), or no OSP
   filters have been formed since reset, it forms the 8 OSP filters
   (3.5) and stores their coefficients in LIB and their exponents and flags
   in registers. If the library was not yet held in step 3 (a failed
   inversion), it is held here.
5. It releases the library and waits until scoring has begun strip k+1.
6. It writes the CEM coefficients and exponents into the free bank of lane 0,
   copies the stored OSP filters into the free bank of lane 1 (holding the
   library for the copy), and commits set k. A failed inversion commits set k
   as failed and writes nothing.
7. It sends the notice of set k and takes the next drain.

The drain of R(k+1) waits while the unit is busy with set k, then correlation
waits, then the input. Scoring never waits on correlation, so the wait in
step 5 always ends.

5 Units
=======

Each unit is one module, or a small set, with the prefix ``htd_``. The table
gives each unit's macros, the cells planned for it, and the cells of its
first synthesis (each unit mapped alone, ABC buffers excluded, from the flow's
unit report). The flat netlist that the flow places is optimized across unit
boundaries. In run r24's synthesis it has 63,460 cells and 9,943
flip-flops, against 61,221 and 9,568 at the first synthesis; the
spare cells of section 8.7 are added after placement and are in neither
figure.

=========== =========================== ==================== ======= ========
Unit        Modules                     Macros               Planned Measured
=========== =========================== ==================== ======= ========
Ingest      ``htd_ingest``              STAGE                1,500   1,777
Correlation ``htd_corr``,               CORR0 to CORR3       11,000  30,037
            ``htd_corr_lane``
Inversion   ``htd_inv``, ``htd_fma``    INV0 to INV3, PIVOT  8,500   22,871
Library     ``htd_library``             LIB                  400     825
Scoring     ``htd_score``               COEF0 to COEF3       3,000   11,651
Egress      ``htd_egress``              none                 800     405
Registers   ``htd_regs``                none                 1,200   1,820
Memory BIST ``htd_mbist``               none                 3,000   659
TAP         ``htd_tap``                 none                 400     352
Wrappers    ``htd_sram_*``,             all                  100     2,358
            ``htd_clock_gate``,
            ``htd_sync``,
            ``htd_reset_sync``
Total                                                        30,300  72,758
=========== =========================== ==================== ======= ========

The planned size was corrected from 31,000 to the measured size after the
first synthesis. The difference is in the register files and pipelines,
because the kit has no enable flip-flop, so every held register costs a
flip-flop and a multiplexer, and the 120 MHz slow-corner timing needs
pipelined multipliers, carry-save accumulation and a five-stage FMA. The
correlation lanes hold 1,920 row-sample bits and 48-bit carry-save
accumulators, the inversion unit a full binary32 FMA and its operand and
coefficient pipelines, and the scoring lanes sixteen 38-bit accumulators with
their exponent shifters. The wrappers hold the 736 flip-flops that capture
every macro output. LANES, the sizing parameter, is already at 4, its lowest
value (section 9.1), so the design is neither padded nor cut.

5.1 Ingest
----------

Ingest decodes input packets, stages pixels in STAGE, passes register
accesses to the registers and signature samples to the library, and applies
LINE_LEN and STRIP_LINES at each strip start. STAGE holds four pair slots of
64 words. Word j of slot s (address 64s + j) holds band j of the pair's first
pixel in bits 15:0 and of its second pixel in bits 31:16, written as masked
half-words through port A, one sample a cycle, so a pixel takes 60 cycles of
port A. A slot becomes full when both its pixels are staged, and is freed
when correlation and scoring have both released it. Port B is the only read
port. Correlation has priority on it, and a read returns its word two cycles
after the grant.

Each slot carries a tag, which ingest fills and the consumers read. Because
only ingest applies the size registers, in input order, every unit agrees on
every strip boundary.

========== ===========================================================
Tag field  Meaning
========== ===========================================================
first      the pair holds the strip's first pixel
last       the pair holds the strip's last pixel
strip      strip number, 8 bits
zero_a/b   the first or second pixel is malformed or padding; its samples
           are read as zero
pad_a/b    the first or second pixel is padding
========== ===========================================================

5.2 Correlation
---------------

Each lane has one 16 × 16 signed multiplier and one 48-bit adder, and owns one
512 × 64 accumulator memory. Lane l owns rows i with i mod 4 = l, so the lanes
hold 480, 465, 450 and 435 entries. The entry (i, j), i ≤ j, of lane l is at
address Σ_{j'<j} c_l(j') + (i − l)/4, where c_l(j) is the number of rows
i ≤ j with i mod 4 = l.

For each column j, the word {b_j, a_j} of the pair's slot is read once and
broadcast. Each lane keeps the row samples it needs in a 15-entry register
file loaded from that broadcast, and updates each of its entries of column j
as acc += a_i a_j + b_i b_j, with one read and one write of the macro and two
uses of the multiplier. All lanes step through column j together in
2 × ⌈(j+1)/4⌉ cycles, so a pair takes 960 cycles, 480 a pixel.

At the strip's end the drain reads every entry, writes zero, converts the
value to binary32 (3.2) and sends one value with its row and column a cycle to
the inversion unit. After a core reset or an MBIST run the initialization
pass writes zero to all 512 words of each lane's macro, in 512 cycles, while
``in_ready`` stays low.

5.3 Inversion
-------------

One pipelined binary32 FMA runs every operation of section 3 in the order
given there. A is kept row-interleaved in INV0 to INV3 (row r in bank r mod 4,
two values a word, words 30 × ⌊r/4⌋ to 30 × ⌊r/4⌋ + 29). The CEM vectors u(i)
use the free words 450 to 511 of the banks (240 of 248 words). PIVOT holds the
pivot row and the multipliers of the current step. The pivot search follows
the diagonal writes of the previous step, since a pivot cannot be chosen
before its column is updated. The CEM dot products of the 8 targets are
interleaved to cover the FMA's latency.

5.4 Library
-----------

LIB holds signature s (0 to 23) in words 15s to 15s + 14, four samples a
word, sample n in bits 16(n mod 4) + 15 to 16(n mod 4) of word 15s + ⌊n/4⌋.
The stored OSP filters take words 360 to 479, filter 8 + f in words
360 + 15f onward, in the same layout. A slot is marked empty by its first
sample write and full when its load completes, and an empty slot reads as
zero. The library sends its empty flag to the inversion unit beside the read
word, and the unit zeroes the selected lane's sample and its converted
value, which for a zero sample is +0 as well. The flag thus reaches the FMA
operand registers through the last selects only, not through the four
sample converters (design review, finding P2). Each converter normalizes
in four shift stages of 8, 4, 2 and 1 bits (finding P3). The library holds
loads for the inversion unit only between two loads.

5.5 Scoring
-----------

Lane 0 applies filters 0 to 7 and lane 1 filters 8 to 15. For each band the
sample is held for eight cycles while a lane reads its eight coefficients,
one a cycle, from its active bank (filter f, band b at word 60f + b). A pixel
takes 60 × 8 = 480 cycles. COEF0 (lane 0) and COEF1 (lane 1) form bank
pair 0, and COEF2 and COEF3 bank pair 1. Each bank pair has 16 exponents and
the number of the set it holds. The inversion unit writes only the bank pair
that scoring does not use.

5.6 Egress, registers, MBIST and TAP
------------------------------------

Egress sends score packets, register replies and notices. It chooses the next
packet when the last beat of the one before enters its two-beat output
queue (if none waits then, the first to arrive), a notice first, then a
reply, then a score, so while out_ready is low a notice or reply that arrives
later follows the packet already chosen. The register unit
holds the configuration and error counters and a four-entry reply queue. The
MBIST controller runs March C- through the macros' BIST ports in four
groups, and the TAP gives access to it, as the interface document describes.

5.7 Unit connections
--------------------

Units exchange data over valid/ready pairs. The wrappers of the 15 macros
stand in the top level, and each unit drives its macros' ports and gives the
gated clock that they run on.

================ ================== ============================================
From             To                 Signals
================ ================== ============================================
ingest           correlation, score pair available, slot, tag; release
correlation      ingest             STAGE read request, address; grant, data
score            ingest             STAGE read request, address; grant, data
ingest           registers          write (address, data); read (address, tag)
ingest           library            sample write (slot, band, data), load end
                                    (slot, complete)
registers        library            BG_COUNT write
correlation      inversion          drain (row, column, value, strip, last)
inversion        library            hold request and grant; LIB port
inversion        score              coefficient and exponent writes, set commit
score            inversion          strip being scored
inversion        egress             notice beats
score            egress             score beats
registers        egress             reply beats
MBIST            all                hold, data-path reset, BIST ports, results
================ ================== ============================================

6 Clocks, resets and modes
==========================

The clock names below are the SDC's, and the limits use them.

========= ============ ======================================= ========================
Clock     Port         Period                                  Domain
========= ============ ======================================= ========================
``clk``   ``clk``      8.333 ns (func, mbist), 40 ns (shift)   everything but the TAP
``tck``   ``jtag_tck`` 80 ns                                   TAP controller, registers
========= ============ ======================================= ========================

Uncertainty is 250 ps for setup and 50 ps for hold on both clocks in every
mode, with 5% on-chip variation. ``clk`` and ``tck`` are asynchronous. The
only crossings are the MBIST start with its group and invert bits (TCK to
core: the start bit through a two-flop synchronizer, the other bits held
stable while start is high and captured on the synchronized rise) and the
MBIST done flag (core to TCK, two-flop synchronizer), which qualifies the
result bits. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``.

The core domain has two resets from one synchronizer. The core reset clears
the registers unit, the MBIST controller, the ingest registers that hold a
register access for the registers unit, and the reset of the data path. The
data-path reset also follows the MBIST controller, which holds it for a run.
In test mode both are ``rst_n`` itself.

The modes are these.

======== ========= =========== ========= ==========================================
Mode     ``clk``   test_mode   scan_en   What is timed
======== ========= =========== ========= ==========================================
func     8.333 ns  0           0         data path, TAP, crossings
shift    40 ns     1           1         scan chains at 25 MHz
mbist    8.333 ns  0           0         macros through their BIST ports, with
                                         ``A_BIST_EN`` and ``B_BIST_EN`` at 1
======== ========= =========== ========= ==========================================

Clock gates are instances of ``htd_clock_gate`` around ``sg13g2_slgcp_1``,
whose test enable is ``scan_en`` or ``test_mode``. Each engine (ingest,
correlation, inversion, library, scoring, MBIST) has one gate near the clock
root, whose enable comes from a flip-flop that is set by the data-path reset,
so that every macro is clocked during MBIST. A gate closes in every waiting
state, and the ungated logic that watches the wake condition opens it. Each
macro's clock pins take a short branch right after its engine's gate.

7 Memories
==========

All 15 macros are IHP SG13G2 kit SRAMs with BIST ports. Each sits behind a
wrapper that ties ``A_DLY`` and ``B_DLY`` high and captures every ``DOUT`` bit
in a flip-flop at the pin, so that read data is available two cycles after the
request.

========= ==================================== =============== ================
Instance  Kit macro                            Size (µm)       Unit
========= ==================================== =============== ================
STAGE     ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.8 × 137.0   ingest
CORR0-3   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.5 × 191.3   correlation
INV0-3    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.5 × 191.3   inversion
PIVOT     ``RM_IHPSG13_1P_64x64_c2_bm_bist``   784.5 × 64.4    inversion
LIB       ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.5 × 191.3   library
COEF0-3   ``RM_IHPSG13_1P_512x16_c2_bm_bist``  236.8 × 191.3   scoring
========= ==================================== =============== ================

The read clock-to-output at the slow corner is 6.4 to 6.6 ns for the 512-word
macros. The read path leaves 8.333 − 0.25 − 1.05 × 6.56 = 1.19 ns for the
capture flop's setup, its wire and the skew between macro and flop, so the
capture flop has no logic in front of it. The inputs need up to 1.05 ns of
hold at the slow corner, which the early macro clock branch and delay cells
cover.

8 Floorplan and power grid
==========================

8.1 Outline
-----------

The die is a 3:2 rectangle, wider than tall, with a core sized for 53%
utilization of standard cells and macros together. The plan's 0.75 mm² of
cells gave 2.43 mm² / 0.53 = 4.58 mm², a 2,620 × 1,750 µm core. The first
synthesis gave 0.93 mm² of cells, about 1.19 mm² once placed with scan, so the
core was first corrected to 2,819.88 × 1,859.76 µm (5.24 mm²). The clock tree
and its repair then brought the cells to 1.343 mm² (run r07), 57.6% of that
core, so the core was sized again for 53% to 2,955.84 × 1,950.48 µm
(5.77 mm², 516 rows) inside a 3,016.32 × 2,010.96 µm die. The outline is
frozen at RTL freeze.

8.2 Macro rows
--------------

The macros stand in four rows, so that two logic bands are each fed from a
row above and a row below. All macros are R0 or MX, because the macros' pins
and power stripes suit no rotation. The rows are listed from north to south.

==== ============================== ============ ============================ ============
Row  Place                          Orientation  Macros, west to east         Pins face
==== ============================== ============ ============================ ============
R1   flush with the north core edge R0           INV0, INV1, INV2             south, band A
R2   above R3, back to back         MX           INV3, PIVOT, LIB             north, band A
R3   below R2                       R0           CORR0, CORR1, CORR2          south, band B
R4   flush with the south core edge MX           STAGE, CORR3, COEF0 to COEF3 north, band B
==== ============================== ============ ============================ ============

Band A holds the FMA and the inversion sequencer between the six macros that
they read. Band B holds ingest at its west end beside STAGE and the input
pins, the correlation lanes under or over their macros, and scoring and
egress at its east end beside the coefficient banks and the output pins. A
channel of about 60 µm between STAGE and CORR3 takes the south-edge test and
TAP pins. R2 and R3 leave two aligned channels of about 100 µm for the buses
between the bands, about 210 nets (the drain, 45; library loads, 30;
coefficient writes, 30; register and status, 45; notices, resets, MBIST and
scan, 60), against about 150 tracks a layer in each channel. Each band is
about 593 µm tall.

8.3 Power grid
--------------

Signals route on Metal2 to Metal5, so the grid carries its current on
TopMetal1 and TopMetal2. The grid has Metal1 followpins, Metal5 horizontal
straps over the bands and over every macro row (crossing the macros' Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes), TopMetal1 vertical straps and
TopMetal2 horizontal straps, with a core ring on TopMetal1 and TopMetal2. The
ring's two nets are 10 µm wide and stand 5 µm apart (VSS inside, 2 µm from
the core; VDD outside), since the kit wants 5 µm beside a TopMetal2 line
wider than 5 µm over a run of more than 50 µm (its recommended rule TM2.bR).
A via stack joins each rail to every TopMetal1 strap of its net that crosses
it. The Metal5 straps over the bands run along the middle of a row, clear of
the rails, and join TopMetal1 only. Each supply net has five pins on
TopMetal2, three on the north edge and two on the south edge, which are the
sources of the IR analysis. The first grid is uniform.

The figures of this section were computed by ``scripts/grid_budget.py`` from
r09's sign-off power and IR output (the virus run at the typical corner),
r09's final DEF, the kit's technology and SRAM LEFs and the grid script. The
virus run of r09 draws 174.8 mW, which is 145.67 mA at 1.20 V, by region as
below from north to south. The macro figures rest on the kit's typical SRAM
model and are estimates.

====== ================================ ========== =========== ======= =====
Region Holds                            Cells (mW) Macros (mW) Current Share
                                                               (mA)
====== ================================ ========== =========== ======= =====
R1     INV0 to INV2                     0.62       6.04        5.55    3.8%
Band A FMA, inversion sequencer         46.31                  38.59   26.5%
R2     INV3, PIVOT, LIB                 0.27       2.73        2.50    1.7%
R3     CORR0 to CORR2                   0.78       22.31       19.24   13.2%
Band B ingest, correlation and scoring  82.27                  68.56   47.1%
       lanes, egress
R4     STAGE, CORR3, COEF0 to COEF3     0.55       12.92       11.23   7.7%
Total                                   130.80     44.00       145.67
====== ================================ ========== =========== ======= =====

The resistance of each level follows from the kit's sheet resistance and the
strap widths and pitches, as listed below. The final layout of r09 has 258 VDD
and 259 VSS rails, 49 TopMetal1 straps of each net, and 32 VDD and 33 VSS
TopMetal2 straps.

============ ========== ====== ======== ====== ======= ==========================
Level        Layer      Width  Pitch of Ω/sq   Ω/µm    Resistance of a span
                        (µm)   a net
                               (µm)
============ ========== ====== ======== ====== ======= ==========================
Rails        Metal1     0.44   7.56     0.135  0.307   9.2 Ω, stack to the
                                                       midpoint (30 µm)
Band straps  Metal5     2.0    52.92    0.103  0.0515  3.09 Ω between TopMetal1
                                                       ties (60 µm)
Macro straps Metal5     2.0    15.0     0.103  0.0515  3.09 Ω between TopMetal1
                                                       ties (60 µm)
Straps       TopMetal1  6.0    60.0     0.021  0.0035  6.83 Ω over the core
                                                       height (1,950 µm)
Straps       TopMetal2  6.0    60.0     0.0145 0.00242 7.14 Ω over the core
                                                       width (2,956 µm)
Ring         TopMetal1  10.0            0.021  0.0021
Ring         TopMetal2  10.0            0.0145 0.00145
============ ========== ====== ======== ====== ======= ==========================

The grid's vias are cut arrays with the kit's cut resistances below. A rail
stack is 6.38 Ω in all.

================ ===================================== ====== ======= =====
Via              Joins                                 Cuts   Ω a cut Ω
================ ===================================== ====== ======= =====
Via1 to Via4     rail stack, each level                1 × 14 20      1.43
TopVia1          rail stack, Metal5 to TopMetal1       1 × 6  4       0.67
Via4             macro Metal4 stripe to Metal5 strap   4 × 6  20      0.83
TopVia1          Metal5 strap to TopMetal1 strap       1 × 6  4       0.67
TopVia2          TopMetal1 strap to TopMetal2 strap    3 × 3  2.2     0.24
================ ===================================== ====== ======= =====

The sign-off's IR output gives the voltage of every cell pin and the current
of every grid branch, but no voltage inside the grid. The script therefore
solves the sign-off's own resistor network again with the same currents and
sources. Its solution matches the sign-off's pin voltages within 0.5 µV and
its branch currents within 0.05% (r09). The drop of a pin is split by level
along the path that feeds it, taking at each node the branch that brings the
most current. The table gives the split for the worst pin of each net and
the mean over all pins weighted by their current (r09, rounded).

====================== ============ ============ ========== ==========
Level                  VDD worst    VSS worst    VDD mean   VSS mean
                       (mV)         (mV)         (mV)       (mV)
====================== ============ ============ ========== ==========
Metal1 rails           0.05 (1%)    0.35 (6%)    0.03       0.04
Via1 to Via4           0.93 (14%)   0.39 (6%)    0.10       0.11
Macro Metal4 pins      0            0            0.15       0.13
Metal5 straps          0            0            0.01       0.01
TopVia1                0.11 (2%)    0.05 (1%)    0.08       0.06
TopMetal1 straps, ring 3.47 (52%)   4.02 (67%)   2.10       1.80
TopVia2                0.14 (2%)    0.75 (12%)   0.31       0.27
TopMetal2 straps, ring 2.02 (30%)   0.48 (8%)    2.09       2.20
Total                  6.71         6.04         4.86       4.61
====================== ============ ============ ========== ==========

Both worst pins lie at the top of band B under CORR0, at (701.0, 797.1) µm
(VDD, a buffer of the correlation clock tree) and (620.9, 778.3) µm (VSS).
TopMetal1, TopVia2 and TopMetal2 take 84% of the worst VDD drop, 87% of the
worst VSS drop and over 92% of the mean. The drop is therefore set by carrying
the current from five pins on two edges into the core, not by the rails. As a
check, 145.67 mA spread evenly over the 49 TopMetal1 straps of a net, each
fed at both ends, drops 2.97 mA × 6.83 Ω / 8 = 2.5 mV at the middle of a
strap. The worst paths take more on TopMetal1, 3.5 and 4.0 mV, as band B
draws 47% of the current in 30% of the core height. The Metal5 straps over
the bands carry about 5% of the horizontal current across the bands
(TopMetal2 79 to 85%, the rails the rest) and take no share of the drop on
the worst paths.

A 2.0 µm Metal5 strap takes every 0.42 µm track whose 0.20 µm wire would come
within the 0.24 µm spacing of wide Metal5, which is 6 or 7 tracks. Over a
band, two straps in each 52.92 µm (126 tracks) take about 10% of the tracks.
Over the macros, whose obstructions leave Metal5 as the only signal layer,
two straps in each 15 µm (36 tracks) take about 36%. TopMetal1 and TopMetal2
cost no signal track. The share of Metal5 tracks lost in each region of r09's
final layout is given below, over the macros' footprints in the macro rows.

====== ===========
Region Tracks lost
====== ===========
R1     36.3%
Band A 9.3%
R2     29.7%
R3     35.9%
Band B 9.4%
R4     34.2%
====== ===========

8.4 IR limit
------------

The specification allows 2% static drop on each rail at 1.25 times the power
virus's power. Static drop is linear in current, so the limit at the virus's
own power is 2% / 1.25 = 1.6%. The power and IR checks run at the typical
corner, so the limit is 19.2 mV of 1.20 V. The block is flat, so the whole
budget is its own.

The r09 sign-off gives 6.71 mV (0.56%) on VDD and 6.04 mV (0.50%) on VSS
against 19.2 mV, margins of 12.49 mV and 13.16 mV. At 1.25 times the virus
power these become 8.39 mV (0.70%) and 7.55 mV (0.63%) against 2%. Only
static drop at the typical corner was analysed, and dynamic drop was not.
Current density is given in 8.6.

8.5 Hot spots
-------------

A region is a hot spot when, on either net, the worst pin drop in a 10 µm tile
exceeds 1.6% of the supply of the IR check (19.2 mV). The tile marks the
150 µm square, on a 150 µm grid from the die origin, that holds it.
``scripts/ir_map.py`` applies this to a sign-off IR run and writes the
regions to ``flow/hotspots.tcl``.

The hot-spot repair stage runs after the clock tree. In each region it adds
one TopMetal1 strap of each net, with stacked vias down to every rail of its
net that the strap crosses, and pads the clock buffers there so that
legalization spreads their neighbours. It uses TopMetal1 because TopMetal1
costs no signal track.

No tile of r09 met the criterion, so ``flow/hotspots.tcl`` holds no region
and the stage leaves the grid as built. The worst tile would need 2.86 times
its r09 drop to qualify.

Run r19 gave the stage two planted 150 µm regions on the release layout.
It added one strap of each net and 10 to 19 complete stacks for each net
in each region, and padded 25 clock buffers; the worst drop inside the
regions fell by 0.01 to 0.09 mV (about 1%), sign-off's layout checks
passed, and func setup and hold slack rose at every corner (shift setup
moved by 5 ps or less).

8.6 Current density
-------------------

The grid must carry 1.25 times the virus's current within the kit's DC
current-density limits. The technology LEF gives them as DCCURRENTDENSITY
AVERAGE, in mA per µm of width for a metal layer and, as this project reads
the cut values, in mA per cut for a via layer: 1 mA/µm on Metal1, 2 mA/µm on
Metal2 to Metal5, 15 and 16 mA/µm on TopMetal1 and TopMetal2, 0.4 mA a cut
on Via1 to Via4, 1.4 on TopVia1 and 10 on TopVia2. The LEF states no current
unit, so its values are in mA.

``scripts/current_density.py`` (``make current-density``, part of ``make
signoff``) reads the sign-off IR run's current of every branch of each net,
multiplies it by 1.25 and divides it by its limit. A metal branch takes the
narrower side of the widest supply shape that holds it in the final DEF or
in the cells' and SRAMs' supply pins. A via takes the sum of its branches
against the limit times its cuts. Each supply pin takes the current that
leaves its 10 µm source square. The five pins of a net must carry the IR
run's power over the supply to within 2%, which confirms that the current
files are in amperes (147.38 mA against 147.50 mA on VDD). The check fails
on any ratio over 1, on a branch that lies on no shape, on a layer or cut
with no limit and on any line it cannot read.

The worst ratio of each layer and shape on release 1.4's layout (run r20's
sign-off run; r18b's, of the same layout, gives the same ratios) is given
below.

========== ================== ======= ======= ===========================================
Layer      Shape              VDD     VSS     Worst place
========== ================== ======= ======= ===========================================
Metal1     rails              0.282   0.249   VDD rail at (551, 798) µm, top of band B
Metal1     cell supply pins   0.450   0.283   0.26 µm finger of a cell at (342, 797) µm
Metal2-5   stack pads, fill   0.015   0.015   rail via stacks
Metal4     SRAM supply pins   0.172   0.141   CORR3 stripe at (799, 101) µm
Metal5     straps             0.126   0.163   VSS strap at (2,274, 33) µm by a south pin
TopMetal1  straps             0.083   0.091   VSS strap at x 2,270 µm from the south ring
TopMetal1  ring               0.014   0.012   west side
TopMetal2  straps             0.020   0.026   south straps near the pins
TopMetal2  ring               0.154   0.161   south side beside the pin at x 754 µm
TopMetal2  pins               0.288   0.289   south pin at x 754 µm, 46.0 and 46.2 mA
Via1-4     rail stacks        0.039   0.029   stack under a strap at (500, 798) µm
Via4       to SRAM stripes    0.037   0.030   24 cuts on CORR3 at (799, 86) µm
TopVia1    strap crossings    0.112   0.112   6 cuts at (500, 1,965) µm
TopVia2    strap crossings    0.050   0.061   15 cuts at the south ring, x 2,270 µm
========== ================== ======= ======= ===========================================

The highest ratio, 0.45, is inside a cell's own supply finger, and the
grid's highest is the south TopMetal2 pin at 0.29. If the cut values were
instead read per µm² of cut area, the rail stacks' Via1 to Via4 arrays
(14 cuts of 0.19 µm, 0.218 mA at 1.25 times the virus) would reach 1.08 of
that reading, and TopVia1 0.64 (run r20; in run r21b, release 1.5, 1.232
on Via1 to Via4). The kit's values rise with the cut's size
as limits per cut do (0.4, 1.4 and 10 mA for cuts of 0.036, 0.18 and
0.81 µm²), which is why the check reads them per cut. The sign-off
command's help on closing (topic ``closing``, section "Power (every kit)")
gives the same reading: the technology LEF's DCCURRENTDENSITY values are in
mA per µm or per cut. The kit's layout-rule document was not read.

8.7 Spare cells
---------------

Clusters of spare cells are placed over the logic areas so that a late
change can be made as a metal-only ECO. They serve ECOs and nothing else:
no function uses them, and they are not counted in the logic-cell figures of
section 5. Each cluster holds the ten spare cells below, chosen for the
gates that a late fix most often needs, and three tie-low cells that hold
their 20 inputs low. A tie cell takes at most eight inputs, the library's
fanout limit, so three is the fewest. All outputs other than the ties' are
left open. A cluster has no tie-high cell.

============= ================== ===== ======== ===================================
Role          Cell               Count Tie cell Use
============= ================== ===== ======== ===================================
nand2_a, _b   ``sg13g2_nand2_1`` 2     tie_a    logic fix
nor2_a, _b    ``sg13g2_nor2_1``  2     tie_a    logic fix
inv_a         ``sg13g2_inv_1``   1     tie_b    inversion, polarity fix
inv_b         ``sg13g2_inv_4``   1     tie_b    inversion driving a longer net
aoi21         ``sg13g2_a21oi_1`` 1     tie_b    AND-OR-invert fix
mux2          ``sg13g2_mux2_1``  1     tie_b    select or bypass
buf           ``sg13g2_buf_2``   1     tie_c    repeater, hold or slew fix
dff           ``sg13g2_dfrbp_1`` 1     tie_c    flip-flop with reset
tie_a to _c   ``sg13g2_tielo``   3              ties of the cluster's inputs
============= ================== ===== ======== ===================================

Every logic cell must lie within 150 µm, in a straight line, of a complete
cluster. On a grid of w × h tiles with a cluster in the middle of each, the
farthest point of a tile lies √((w/2)² + (h/2)²) from its cluster. A
cluster snaps to rows and sites, up to about 3 µm from a tile's middle, so
the tiles are sized for 145 µm. The rows of tiles follow the bands and macro
rows of section 8.2, so that no tile straddles a band's edge. With the
core's width (2,955.84 µm) in n columns, a band or macro row of height H
takes ⌈H / 2√(145² − (1,477.92/n)²)⌉ rows of tiles. Fourteen columns of
211.13 µm allow tiles 198.81 µm tall and give the fewest tiles: three rows
in each band (591.12 µm for band B and 594.00 µm for band A, as the rows'
grid places R2 and R3), one in R1 and one in R4 (191.34 µm each), and two
in R2 with R3 (382.68 µm). Band A's tiles, 211.13 × 198.00 µm, reach
√(105.56² + 99.00²) = 144.7 µm. Thirteen columns would allow only 180 µm
and need four rows a band.

The stage (``flow/spares.tcl``, after global placement) finds the bands
from the placed macros, derives the grid as above from a reach of 150 µm
(``HTD_SPARE_REACH``), and puts each tile's cluster at the legal spot
nearest the tile's middle, on two adjacent rows, clear of every macro and
its 10 µm halo and of the hard blockages. A tile with no such spot, one
under a macro, gets no cluster. The clusters in the macro rows serve the
logic beside the macros, in the channels and over STAGE.

This gives 105 clusters (run r21): 84 in the bands, 4 in R1, 10 in R2 and
R3 and 7 in R4. They hold 1,050 spare cells, 1.65% of the 63,460
synthesized logic cells of run r24 (the flat netlist, ABC buffers
excluded), within the 2% allowed for spare cells. With their 315 tie cells
the clusters hold 1,365 cells, 2.15% of the logic cells. The clusters take 16,384 µm² of cell
area, 0.28% of the core. On r21's placed design the greatest distance from
a logic cell to the middle of a complete cluster is 145.2 µm, and from any
row site outside the hard blockages 146.5 µm, so that a cell that a later
repair or ECO places anywhere is still within reach.

The clusters are placed on legal sites and held FIRM, so that detailed
placement moves the logic around them. Every spare cell other than the
flip-flop is dont_touch from the start, so that timing repair, buffer
removal and the tree builder leave it as placed. The flip-flops get
dont_touch once the clock tree is built, because the tree builder stops on a
dont_touch flip-flop (ODB-0370). They stay off the clock tree and the scan
chains. Their clock, data and reset inputs are tied low, so they hold Q at
0, draw no clock power and load no branch of the tree, and a flip-flop on a
chain would change that chain's length and order in the ECO that takes it
into use. They are plain ``sg13g2_dfrbp_1`` cells, which scan replacement,
run before they exist, never sees. A flip-flop taken into use needs its
clock from a leaf of the tree and its reset from the core reset, and it
stays outside scan.

Every spare cell is named ``spare_xCC_yRR_ROLE``, with the tile's column CC
(00 to 13 from the west) and row RR (00 to 09 from the south, R4 first), and
each tie cell ``tie_a`` to ``tie_c`` drives the net ``spare_xCC_yRR_low_a``
to ``low_c``. An ECO script or a ``[frozen]``
``except`` finds them by the prefix ``spare_``. The floorplan check
(``scripts/check_floorplan.tcl``) counts the complete clusters, gives both
distances above and fails when either exceeds 150 µm, or on a spare over a
macro or its halo, an input that is not tied in its cluster, a supply pin
off VDD or VSS, or a spare without dont_touch (on the final database, the
flip-flops too). ``scripts/check_spare_access.tcl`` checks on the routed
database that every pin of a spare or revision cell has a router access
point.

8.8 Revision cells
------------------

The revision field of the ID register (address 0x00, bits [7:0]) and the
version field of the TAP's IDCODE (bits [31:28]) come from one wrapper of
eight metal-programmable bits, ``htd_revision``. The two share bits: the
IDCODE's version is the revision's low four bits, so that one metal change
sets both and the two cannot disagree. JTAG gives the version four bits, so
revisions 16 apart share an IDCODE, and only the ID register tells them
apart. At reset they read 0x48544401 and 0x14854001, revision 0x01, as in
release 1.4.

Each bit is a pair of cells, a ``sg13g2_tiehi`` and a ``sg13g2_tielo``,
placed side by side and both dont_touch, of which one drives the bit's net
and the other's output is open. In the RTL each bit is a module that drives
a constant. Synthesis reads the tie-cell view of those modules
(``flow/revision_cells.v``) instead, so that it cannot fold the value into
the read logic. The flow sets dont_touch on the 16 cells before the
floorplan's dead-logic removal and tie-fanout repair (``flow/revision.tcl``),
and connects their supply pins after placing them
(``flow/spares.tcl``), since ``global_connect`` skips dont_touch cells.

============ ============================ ==================== ===============
Bit          Cells                        Net                  Loads
============ ============================ ==================== ===============
0 (set)      ``u_rev.u_bit0.tie_hi``,     ``u_rev.u_bit0.q``   ID read, IDCODE
             ``u_rev.u_bit0.tie_lo``                           capture
1 to 3       ``u_rev.u_bitN.tie_hi``,     ``u_rev.u_bitN.q``   ID read, IDCODE
(clear)      ``u_rev.u_bitN.tie_lo``                           capture
4 to 7       ``u_rev.u_bitN.tie_hi``,     ``u_rev.u_bitN.q``   ID read
(clear)      ``u_rev.u_bitN.tie_lo``
============ ============================ ==================== ===============

A revision change moves each changed bit's net ``u_rev.u_bitN.q`` from the
output pin of one cell of its pair to that of the other. Those nets are the
only ones whose connections change, and their wiring lies on Metal1 to
Metal5 and Via1 to Via4; the cells, the base layers, the pins and the grid
stay as they are. The flow's detailed router, however, also routes other
nets again: in the trial of run r22 (revision 0x02, ``make
revision-eco``), besides the two bits' nets it rerouted the 58 nets that
carry the clock tree's non-default rule and two other signal nets, with
changed shapes on Metal2 to Metal4 and Via1 to Via3 (and so Metal1, where
a Via1 moved), none on Metal5 or Via4, and setup and hold within 3 ps of
the release's. A change that must keep every other wire needs the changed
nets routed alone and spliced into the layout, which has not been tried.
The RTL of the same revision swaps
the bit's module in ``rtl/htd_revision.sv`` (``htd_revision_one`` for 1,
``htd_revision_zero`` for 0), so that the RTL, the netlist and the layout
agree.

8.9 Antenna diodes
------------------

The SRAMs' abstracts give the router neither the wire inside an SRAM nor
its gates, so the router's antenna check (``check_antennas``) passes nets
across an SRAM's edge that break the kit's antenna rule in the GDS, and each
new route moves such faults to other nets. In manufacture a diode, or a
driver's diffusion, protects a gate only once a layer joins it to the gate.
So the flow (``flow/diodes.tcl``, in the hot-spot stage before global
routing) puts an ``sg13g2_antennanp`` on every net that crosses an SRAM's
edge, where its gates are:

- one in front of each SRAM input pin, in the first free row past the
  halo, so that a short Metal2 wire, the pin's own layer, joins it to the
  pin;
- one beside each standard-cell input that an SRAM output drives.

In run r25 these are 4,246 diodes: 3,510 at the input pins of the 15 SRAMs
and 736 beside the inputs that SRAM outputs drive. The router's antenna
repair adds its own where ``check_antennas`` finds a fault (125 at global
routing, 46 at detailed routing and 32 in the repair stage in r25, 4,449
diodes in all). The repair stage takes the
diodes off the nets that exceed the fanout limit only with them counted
while its ``repair_design`` runs, since sign-off counts fanout without
diodes.

The final GDS is checked with a stricter run-time copy of the kit's antenna
deck (``make antenna-strict``), in which a layer's metal or via area counts
against the limit of an unprotected gate (200 for metal, 20 for vias)
unless a diode or driver of more than 0.16 µm² is joined to the gate by that
layer and those below it. The kit's deck instead counts a diode for every
layer once any layer joins it, and then allows 20,000. The strict copy
reads the gates and wire inside the SRAMs too. On r25's GDS it finds no
marker; on the same GDS without its diodes it finds 635 (gate shapes), up
to 569.5 on Metal4 under INV2 (run r25 record, section 3).

9 Budgets
=========

9.1 Pixel period
----------------

225 lines of 1,024 pixels a second at 120 MHz allow 120 × 10⁶ / 230,400 = 520
cycles a pixel. The work of one pixel is listed below against that.

============================ ============================================= =======
Unit                         Work a pixel                                  Cycles
============================ ============================================= =======
Correlation, four lanes      1,830 updates a pair, 480 two-cycle slots     480
                             a lane in lockstep
Scoring, two lanes           960 multiply-accumulates                      480
Ingest                       15 beats, 60 half-word writes                 60
Egress                       9 beats                                       9
============================ ============================================= =======

The pair takes Σ_{j=0}^{59} 2⌈(j+1)/4⌉ = 960 cycles, so four lanes give 480
cycles a pixel, 92% of the budget. A signature load held for the library
reads stops the input for up to about 47,000 cycles, so with loads during
imaging the period holds over a run but not over each line, and the sender
must buffer about 100 pixels. A fifth lane would not fit the macro rows
(a fifth 784.5 µm macro has no room in R1 to R4), so LANES is 4.

9.2 Filter update
-----------------

The inversion budget runs from the last pixel of a strip to the new set
being written. The table gives each step's estimate beside the cycles
measured in RTL simulation of full-rank strips of one 1,024-pixel line with
eight backgrounds (run r24 record, section 4), with the input held high or
stopped after the strip. A total runs from the clock edge that takes the
last beat of the strip's last pixel to the edge after which ``out_valid`` is
high with the notice's header. The set is written four cycles before its
notice.

=================================================== =========== ===============
Step                                                Budget      Measured
=================================================== =========== ===============
Last pair's updates before the drain                960         990 to 3,879
Drain of 1,830 entries, mirrored into INV0 to INV3  2,000       1,921
Gauss-Jordan, 60 steps of 3,600 FMAs and about 150  225,000     225,245
cycles of search and reciprocal latency
CEM, 8 × (3,600 + 60 + 60) FMAs and quantization    31,000      30,106
OSP, only after a library change                    16,000      16,382
Coefficient and exponent writes                     1,500       993
Total to the notice, with OSP                       276,460     278,535 (max)
Total to the notice, without OSP                    260,460     262,153 (max)
=================================================== =========== ===============

The wait before the drain is longest when ``in_valid`` is held high, since
the block then takes about six pixels ahead of correlation. The worst case
leaves 121,465 cycles of the 400,000 allowed, for strips of at least one
1,024-pixel line.

9.3 Port budgets
----------------

Inputs arrive 3.3 ns after the clock, from the adjacent calibration block,
which leaves 8.333 − 0.25 − 3.3 = 4.78 ns inside the block. Outputs must leave
4.2 ns for the formatter across the die, which leaves 3.88 ns. Every input
therefore lands in a flip-flop and every output leaves one. The TAP ports are
timed at 30 ns against TCK.
The scan ports are given 40% of the clk period each way (16 ns in shift
mode), which leaves the tester and the chip's pad ring the rest. The
asynchronous inputs ``rst_n`` and ``jtag_trst_n`` and the MBIST crossings are
bounded to one core clock period.

10 Verification
===============

The reference model is a SystemVerilog package in ``model/`` that predicts
every output packet. The top-level testbench in ``tb/`` is written from this
specification and the interface document, reads no internal signal, and has
the runs below among its twelve at most.

===================== ===================================================== =============================
Run                   Purpose                                               Figures printed
===================== ===================================================== =============================
``+test=sustained``   library loaded, ``in_valid`` and ``out_ready`` high,  ``pixel_cycles``,
                      full 1,024-pixel lines after short first strips       ``filter_latency_cycles``,
                                                                            power window
``+test=virus``       random samples on every band, one-line strips,        power window start and end
                      window in strip k ≥ 2 while F(k−1) is formed
``+test=idle``        filters live, no pixels                               idle window start and end
===================== ===================================================== =============================

In both the virus and sustained runs, strips k−2 and k−1 hold at least 128
linearly independent pixels, so that the elimination runs at full rank, and
the virus window lies inside the elimination of R(k−1).
