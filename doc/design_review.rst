.. ===========================================================================
.. design_review.rst  review findings and their fixes
.. ===========================================================================

==========================
htd block: design review
==========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives the failing case, its severity, the fix that
the specification now carries, and the bench run or flow step that covers it.
Bench runs are named by their plusargs.

==== ============================================ ======== ============================================ ================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ================================
R1   A 300,000-cycle input gap lets F(5) go live  serious  Sets carry their strip number. Scoring        ``+test=library``
     before strip 6, so strip 6 is scored with             changes to set k at the first pixel of
     F(5); a long output stall lets the                    strip k+2 and waits there; set k is written
     inversion overwrite the waiting set                   only after scoring has begun strip k+1
R2   The virus window scores with all-zero        serious  Virus and sustained runs load the library     ``+test=virus``,
     filters and no library                                and place their windows in strip k ≥ 2,       ``+test=sustained``, power
                                                           scored with F(k−2) while F(k−1) is formed     ratio script
R3   OSP with fewer than eight backgrounds meets  serious  BG_COUNT register; G is m × m; m = 0 gives   ``+test=library``
     a zero pivot and discards the whole set               q = d; OSP never stops CEM
R4   A dead band stops every inversion; a 2-pixel serious  Lost-band threshold 2⁻²⁰ × the largest       ``+test=library``
     strip passes rounding residues as pivots; an          diagonal; lost rows and columns read as
     empty target gives s = 0 and NaN                      zero; s that is not positive normal zeroes
                                                           and flags the filter
R5   Scores are shifted back to integers and lose serious  Signed Q2.13 scores, rounded and saturated;  ``+test=library``
     almost all information                                both filter kinds normalized so that their
                                                           own target scores 1.0
R6   Stale or random memory contents after a core serious  Initialization pass clears CORR0 to CORR3;    ``+test=resets``, gate-level
     reset or at power-up enter R and the                  scoring starts in the no-set state; the       runs from random and all-ones
     coefficients                                          library is empty after reset                  starts
R7   MBIST started in traffic raises BIST enables serious  The start holds the data path idle and in     ``+test=tap``
     under live accesses, leaves zeroed memories           reset before any BIST enable rises; the data
     in use, and restarts after a core reset               path restarts as after a core reset; the
                                                           start is taken on an armed edge
R8   A fifth correlation lane's macro fits in no  serious  LANES = 4                                    floorplan check
     macro row
R9   One 60 µm channel between the bands carries  serious  Two aligned 100 µm channels through R2 and   run r03, global routing
     about 270 nets against about 150 tracks               R3; narrower drain and load buses
m1   The 512-word macros need up to 1.05 ns of    minor    Macro clock pins on an early branch after     timing sign-off, hold
     input hold at the slow corner                         their engine's gate; delay cells
m2   Accumulator counts per lane were wrong; the  minor    480, 465, 450 and 435 entries; STAGE slots    ``+test=sustained``
     two-port STAGE has no collision handling              read only once both pixels are written
m3   A macro's clock gate must open for every     minor    Each gate opens for every access, MBIST too   ``+test=tap``
     unit that accesses it
m4   Rounding can wrap a coefficient to −32,768   minor    Exponent chosen after rounding; a failed      ``+test=library``, ``+test=library``
                                                           inversion sends a notice
m5   A core reset leaves what the neighbours see  minor    Packets in flight are abandoned; MBIST        ``+test=resets``
     undefined                                             results and done are cleared together
==== ============================================ ======== ============================================ ================================

The table below gives the result of each covering check on run r20, the
uninterrupted clean sign-off of release 1.4 (the layout of release 1.3),
whose sign-off run passed every check. Bench runs are
judged by sign-off's bench check on the RTL and by its gatesim check on the
synthesized and final netlists.

==== ================================================ ==========================================
No.  Check                                            Result
==== ================================================ ==========================================
R1   bench ``+test=library``                          pass (r20 sign-off)
R2   bench ``+test=virus``, ``+test=sustained``;      pass; idle 5.8% and virus 1.154 times
     ``make -C tests/power check``                    sustained (r20 final netlist)
R3   bench ``+test=library``                          pass (r20)
R4   bench ``+test=library``                          pass (r20)
R5   bench ``+test=library``                          pass (r20)
R6   bench ``+test=resets``; gatesim from random and  pass (r20 sign-off, 18 of 18 gatesim
     all-ones starts                                  items)
R7   bench ``+test=tap``                              pass (r20)
R8   floorplan check                                  pass, 52.6% utilization (r20)
R9   global routing                                   no overflow in r20 (6.64 m of wire)
m1   hold at every corner (sign-off slack check)      +0.018 ns or more in every mode (r20)
m2   bench ``+test=sustained``                        pass, ``pixel_cycles`` 482 (r20)
m3   bench ``+test=tap``                              pass (r20)
m4   bench ``+test=library``                          pass (r20)
m5   bench ``+test=resets``                           pass (r20)
S1   bench ``+test=library``                          pass (r20)
S2   bench ``+test=library``                          pass (r20)
S3   bench ``+test=tap``                              pass (r20)
S4   bench ``+test=virus``, ``+test=sustained``       pass (r20)
S5   bench ``+test=packets``                          pass (r20)
S6   bench ``+test=packets``                          pass (r20)
T1   RTL assertion on every bench run                 pass (r20)
P1   every bench run; sign-off slack check at the     pass; setup +0.276 ns at the slow corner,
     slow corner                                      worst path ``u_score.coef_ready`` to
                                                      ``u_inv.inv_addr[27]`` (r20 sign-off)
P2   every bench run; sign-off slack check at the     pass; no LIB path among the 20 worst at
     slow corner                                      the slow corner, worst +0.534 ns (r18)
P3   ``make -C tests/conv check``; every bench run    pass, 65,536 of 65,536 samples
P4   ``make -C tests/equiv check``; ``make -C         proven (9,686 points); pass, 200,000
     tests/fma check``; every bench run               vectors
H1   ``make -C tests/hotspot check``; run r19         pass (in CI); r19: 58 complete stacks in
                                                      the two regions, 10 to 19 for each net
H2   ``make -C tests/hotspot check``; run r19's       pass (in CI); r19: sign-off's drc, lvs
     sign-off checks                                  and routing checks pass
==== ================================================ ==========================================

2 Second review
===============

A second reading of the plan against the requirements gave the cases below.

==== ============================================ ======== ============================================ ================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ================================
S1   Band 1 is twice band 0. Partial pivoting     serious  Diagonal pivoting with no row exchange, so a  ``+test=library``
     exchanges rows, band 1 is lost, and zeroing           lost band removes only its own row and
     its row and column drops healthy band 0               column
S2   A signature load between u = R⁻¹d and s      serious  Loads are held only while the inversion      ``+test=library``
     mixes two libraries in one set; holding               reads the library; the notice gives the
     loads for the whole inversion can deadlock            library version used
S3   MBIST in traffic breaks the output handshake serious  The output packet in flight is finished; the ``+test=tap``
     and leaves erased filters and matrices in             whole data path restarts as after a core
     use                                                   reset; the rest of the input packet is
                                                           dropped
S4   Short first strips leave the virus window    serious  Strips k−2 and k−1 hold at least 128         ``+test=virus``,
     with rank-2 matrices and hardly any FMA or            linearly independent pixels; the window lies  ``+test=sustained``
     INV activity                                          in the elimination of R(k−1)
S5   One dropped pixel packet shifts every later  serious  A malformed pixel keeps its place as zeros;   ``+test=packets``
     strip boundary                                        a start-of-line bit realigns with padding
S6   Units apply a size-register write to         serious  Only ingest applies the size registers, in    ``+test=packets``
     different strips                                      input order; slots carry first and last
                                                           flags
==== ============================================ ======== ============================================ ================================

3 Findings from mutation testing
================================

A mutant that no bench run could catch was traced to the case below.

==== ============================================ ======== ============================================ ================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ================================
T1   INV's six-entry coefficient queue never      minor    Two entries are stored and the credit still   assertion in ``htd_inv`` on
     holds more than two coefficients. A waiting           allows six in flight. A push beyond the       every bench run
     coefficient wakes the score engine's clock            second entry is an assertion failure
     gate, so the engine takes one every cycle
     from the second on. A fault in entries 2 to
     5 (a mutant of entry 4's band field) changes
     nothing at the ports
==== ============================================ ======== ============================================ ================================

4 Findings from timing closure
==============================

Timing reports gave the cases below. P1 changed the RTL after run r15, and
P2 to P4 for release 1.3, from run r16's routed paths and the placements of
run r18, each with the same values at every port.

==== ============================================ ======== ============================================ ================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ================================
P1   The LIB read register and the operand        serious  Each lane's sample has its own converter,    every bench run (same values);
     stage's lane field share one sample                   and the lane is selected after the           sign-off slack check at the
     converter behind the lane select, about 45            conversion (``htd_inv``, ``g_conv``)         slow corner
     cells to the FMA operand registers: run r15
     missed setup by 0.288 ns at the slow corner,
     and with the library clocked earlier the
     lane field's path still missed
P2   The library's empty-slot flag gates all 64   serious  The flag goes to the inversion unit beside   every bench run (same values);
     read bits ahead of the four converters, so            the read word and zeroes the selected        sign-off slack check at the
     one flip-flop and its buffer tree start               lane's sample and converted value            slow corner
     every LIB-to-operand path: run r16 closed             (``inv_zero``, ``lib_zero``)
     them at +0.069 ns only after the repair
     buffered weak drivers on them
P3   The converter's negation and leading-one     serious  Negation by an OR prefix tree kept through   ``make -C tests/conv check``
     loop map to ripple chains of about 2.2 ns             synthesis, normalization in four shift       (all 65,536 samples against
     and 1.5 ns at the slow corner: with P2                stages of 8, 4, 2 and 1 bits                 the model); every bench run
     fixed, the LIB read register started the              (``htd_inv_conv``)
     worst placed paths at -0.60 ns
P4   The FMA's rounding increment maps to a       serious  AND prefix tree kept through synthesis;      ``make -C tests/equiv check``
     ripple chain of about 2.5 ns into the                 both exponents' range decided before the     (stage 5 against the earlier
     result register: -0.25 ns on the placed               carry selects one (``htd_fma``, stage 5)     RTL); ``make -C tests/fma
     design once P2 and P3 were fixed                                                                   check``; every bench run
==== ============================================ ======== ============================================ ================================

5 Findings from the hot-spot stage test
=======================================

The hot-spot repair stage had run with no region in every release. A test
of the stage on the placed database with two regions gave the cases below.

==== ============================================ ======== ============================================ ================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ================================
H1   The rail via stack is copied from the net's  serious  The stack is read once from the built grid,  ``make -C tests/hotspot check``
     first TopMetal1 strap, which from the                 at a Via1 under a strap and on a rail,       (a new strap and complete
     second region on is the strap just added              before any strap is added; the stage stops   stacks for each net in each
     over an SRAM: the second region gets no               if it has fewer than five via levels         region); run r19
     stack, and the log still counts them
H2   The via up to TopMetal2 is the ring          serious  Crossing vias have exactly the two straps'   ``make -C tests/hotspot check``
     corners' 10 µm via, which reaches 2 µm past           widths and lie wholly on both straps and     (1.64 µm TopMetal1 spacing to
     the new 6 µm strap onto the other net's new           inside the region                            the other net); run r19, LVS
     strap: a VDD to VSS short on TopMetal1 at                                                          and DRC
     every TopMetal2 crossing
==== ============================================ ======== ============================================ ================================

6 Findings from the ECO-readiness review
========================================

Sections 8.7 and 8.8 of the specification (spare cells and revision cells)
were read before the release run by a reviewer who had no part in the
change, against the placed and clock-tree databases of run r21's first
pass. The findings and their fixes are given below. Finding E9 came later,
from the trial of a routed revision change on release 1.5's layout.

==== ============================================ ======== ============================================ ================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ================================
E1   The 16 revision cells have no supply         serious  The placement stage clears their dont_touch, floorplan check (supply pins of
     connection: they are dont_touch from the              runs ``global_connect`` and sets it again    spares and revision cells), its
     floorplan on, and ``global_connect`` skips            (``flow/spares.tcl``)                        planted case; run r21, LVS
     them; the floorplan check failed on every
     bit
E2   An ECO script cannot rewire a spare or a     serious  The integration notes give the order: clear  integration notes, section 10
     revision cell: OpenROAD refuses to connect            dont_touch, rewire, ``global_connect``, set
     or disconnect a pin of a dont_touch cell,             it again, reroute; the RTL of a revision
     and ``global_connect`` skips it                       change swaps the bit's module
E3   The 2% limit holds for the ten spare cells   moderate The specification states both shares:        floorplan check (spare share)
     of a cluster, not with the three tie cells            1.65% for the spare cells, against 2%, and
     (2.15% in all)                                        2.15% with the ties, three a cluster being
                                                           the fewest for 20 inputs
E4   Revisions 0x01 and 0x11 give the same        moderate The specification and the notes state that   ``make -C tests/revision check``
     IDCODE, and the integration notes still call          revisions 16 apart share an IDCODE; the      (revision 0x5A gives IDCODE
     the IDCODE a constant of the RTL                      notes drop the constant                      version 0xA)
E5   The grid is sized by a typed-in 215 µm       minor    The stage derives the columns and rows from  run r21 (same grid, 14 × 10
     pitch, and the text gives both bands as               the 150 µm reach less a 5 µm snap margin;    tiles); floorplan check
     592.56 µm; a cluster snaps up to 3 µm from            the text gives 591.12 and 594.00 µm
     its tile's middle
E6   The check exempts the spare flip-flops from  minor    On the final database the check requires     floorplan check on the final
     dont_touch on every database                          dont_touch on the flip-flops too             database, planted case
E7   The reach is measured only on today's        minor    The check also gives the greatest distance   floorplan check (146.5 µm on
     cells, so a cell that a later repair places           from any row site outside the hard           r21's placement), planted case
     in an empty corner may be out of reach                blockages, and fails over 150 µm
E8   An ECO engineer cannot tell which inputs     minor    The specification gives each role's tie net, specification, section 8.7
     hang on which tie, where the grid's indices           the grid's origin, and that a cluster has
     start, or how to feed a spare flip-flop               no tie-high
E9   The specification said that a revision       moderate The specification and the integration notes  ``make revision-eco`` (run r22:
     change moves only the bits' nets; routed on           give what the router changed, and the masks  the DEF comparison lists every
     the final database (run r22), it also                 it needs; a change confined to the two nets  rerouted net and layer; planted
     rerouted the 58 clock nets with a                     remains untried                              case: a moved cell fails it)
     non-default rule and two other nets, on
     Metal2 to Metal4 and Via1 to Via3
==== ============================================ ======== ============================================ ================================
