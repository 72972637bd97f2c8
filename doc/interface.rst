.. ===========================================================================
.. interface.rst  ports, packets and registers of htd
.. ===========================================================================

=====================
htd block: interfaces
=====================

The htd block has one pixel and configuration input stream on its west edge,
one score and reply output stream on its east edge, and the test access port
and scan ports on its south edge. This document gives everything that is seen
at those ports. The algorithm and the numbers behind the scores are in the
specification (doc/spec.rst), sections 3 and 4.

1 Ports
=======

The table lists every port of the top level ``htd``.

=============== ===== ===== ====== ==================================================
Port            Dir   Width Edge   Function
=============== ===== ===== ====== ==================================================
``clk``         in    1     west   core clock, 120 MHz; scan clock in shift mode
``rst_n``       in    1     west   core reset, asserted low, asynchronous assertion
``in_data``     in    64    west   input beat
``in_valid``    in    1     west   input beat valid
``in_last``     in    1     west   last beat of an input packet
``in_ready``    out   1     west   input beat accepted, from a register
``out_data``    out   32    east   output beat
``out_valid``   out   1     east   output beat valid
``out_last``    out   1     east   last beat of an output packet
``out_ready``   in    1     east   output beat accepted
``jtag_tck``    in    1     south  test clock, 12.5 MHz, asynchronous to ``clk``
``jtag_tms``    in    1     south  test mode select
``jtag_tdi``    in    1     south  test data in
``jtag_trst_n`` in    1     south  test reset, asserted low, asynchronous
``jtag_tdo``    out   1     south  test data out, changes on the falling edge of TCK
``test_mode``   in    1     south  1 in scan shift and capture, 0 otherwise
``scan_en``     in    1     south  scan shift enable
``scan_in``     in    8     south  scan chain inputs
``scan_out``    out   8     south  scan chain outputs (tied low until stitched)
=============== ===== ===== ====== ==================================================

A beat is transferred on a rising edge of ``clk`` at which both valid and
ready are high. ``in_ready`` comes from a register and never depends on
``in_valid`` in the same cycle. A sender must not wait for ``in_ready``
before raising ``in_valid``, because an idle block raises ``in_ready`` only
within four cycles of ``in_valid``. Once ``out_valid`` is high it stays high, with
``out_data`` and ``out_last`` unchanged, until the beat is taken.

2 Input packets
===============

Every input packet starts with a header beat and ends with the beat that has
``in_last`` high. The header gives the type and the number of payload beats
that follow it.

========== ===================================================
Bits       Field
========== ===================================================
63:60      type
59:52      length, payload beats after the header
51:0       type-specific fields, listed below
========== ===================================================

The input types are listed below. Fields not named are ignored.

==== ================ ====== ===========================================================
Type Packet           Length Header fields and payload
==== ================ ====== ===========================================================
1    pixel            15     [0] start of line. Payload beat n holds band 4n+k in
                             bits 16k+15:16k (k = 0 to 3), signed 16-bit.
2    register write   1      [7:0] address. Payload bits 31:0 are the data.
3    register read    0      [7:0] address, [23:16] tag returned in the reply.
4    signature load   15     [4:0] slot, 0 to 15 targets, 16 to 23 backgrounds.
                             Payload as for a pixel.
==== ================ ====== ===========================================================

2.1 Malformed packets
---------------------

A packet is malformed when its type is unknown, its length field differs
from the table, its signature slot is above 23, ``in_last`` is high before
the last payload beat that the length gives, or ``in_last`` is low on that
beat. A malformed packet adds one to ERR_PACKET and is consumed up to and
including its beat with ``in_last`` high, and the outcome depends on its type.

- A malformed pixel still occupies its place in the strip. It is staged as 60
  zero samples, and its score packet has the malformed flag set. This keeps
  every later strip boundary in place.
- A signature load whose header is malformed writes nothing and does not
  advance the library version. One that fails later (short, or long) leaves
  its slot empty, as if never loaded, and still advances the library version.
- A register write or read that is malformed has no effect and gets no reply.
- A packet of unknown type has no other effect.

2.2 Line alignment
------------------

Bit 0 of a pixel header marks the first pixel of a line. When a pixel with
this bit set arrives while the block expects a pixel other than the first of
a line, the block first completes the current line with zero pixels, each
flagged as padding in its score packet and counted in ERR_ALIGN, and then
takes the new pixel as the first of the next line. A pixel without the bit is
always taken at the next position. The bit acts on a malformed pixel as
well. A sender that never sets the bit gets no realignment.

3 Strips and filter sets
========================

A strip is STRIP_LINES lines of LINE_LEN pixels, counted in input order from
the first pixel after a core reset or an MBIST run. The values of LINE_LEN
and STRIP_LINES that hold when the first pixel of a strip is taken apply to
the whole strip. A register write takes effect at the first strip that starts
after the write packet in input order. Strips are numbered from 0, modulo 256.

Pixels of strip k are scored with the filter set formed from strip k-2. Set k
carries the number k. Strips 0 and 1 after a reset are scored with no set, and
every such score is zero with the no-set flag. At the first pixel of strip
k+2 (k of 0 or more) scoring waits until set k is either written or reported
as failed. A failed set leaves the set in use unchanged. Set k is written only
after scoring has begun strip k+1. Output back-pressure and input gaps never
move a set to another strip.

The library version counts completed or failed signature loads and writes of
BG_COUNT since the last core reset or MBIST run, modulo 256. The filter-set
notice of set k gives the version that the set was formed from. Library
changes are held while the filter computation reads the library, and never
while it waits for a free coefficient bank. A signature load waits within its
packet, with ``in_ready`` low. A BG_COUNT write is taken at once and waits
inside the block, and the pixels behind it are taken. The next register
access behind it is taken too, but is answered only after the write.

4 Output packets
================

Every output packet starts with a header beat and ends with the beat that has
``out_last`` high. The header is laid out as below.

========== ===================================================
Bits       Field
========== ===================================================
31:28      type
27:24      length, payload beats after the header
23:0       type-specific fields, listed below
========== ===================================================

The output types are listed below.

==== ================ ====== ===========================================================
Type Packet           Length Header fields and payload
==== ================ ====== ===========================================================
1    score            8      [23:16] set number, [15:8] strip number of the pixel,
                             [2] padding pixel, [1] malformed pixel, [0] no set.
                             Payload beat n holds the score of filter 2n in bits
                             15:0 and of filter 2n+1 in bits 31:16.
2    register reply   1      [23:16] tag, [8] error, [7:0] address.
                             Payload: register data.
3    filter-set       3      [23:16] set number k, [15:8] library version used,
     notice                  [2] OSP filters formed in this pass, [1] failed,
                             [0] written. Payload beat 0: lost bands 31:0.
                             Beat 1: lost bands 59:32 in bits 27:0.
                             Beat 2: bits 15:0, filter f zeroed (bit f).
==== ================ ====== ===========================================================

The set number of a score packet is 0 when the no-set flag is high. Scores
are signed Q2.13 (1.0 is 8,192). Bits not named are zero. Every pixel,
malformed and padding ones included, gives exactly one score packet, in input
order. Pixels are scored in pairs, positions 2n and 2n+1 of a strip, so a
pixel's score packet, and a set that waits for scoring to begin strip k+1,
can wait for the next pixel.

A notice is sent for every set k, written or failed. A failed set reports
every band lost and bits 7:0 of its filter flags set. Bits 15:8 of the flags
always describe the stored OSP filters, and the library version is that of
the library the OSP filters were checked against, which for a written set is
also the one its CEM filters were formed from.

5 Registers
===========

Registers are 32 bits wide and are reached by register write and read
packets. A reply carries the value at the time the request is handled, which
is after every earlier input packet has been decoded. Unused bits read as
zero.

======= ============ ====== ============ ============================================
Address Name         Access Reset        Contents
======= ============ ====== ============ ============================================
0x00    ID           RO     0x48544401   [31:8] block identifier 0x485444,
                                         [7:0] revision, set in metal
0x01    LINE_LEN     RW     1024         [10:0] pixels a line, even, 2 to 1,024
0x02    STRIP_LINES  RW     1            [6:0] lines a strip, 1 to 64
0x03    BG_COUNT     RW     0            [3:0] background count m, 0 to 8
0x04    STATUS       RO     see below    [7:0] set in use, [8] no set,
                                         [9] filter computation busy,
                                         [10] library held, [11] MBIST running,
                                         [23:16] library version
0x05    ERR_PACKET   RO/W1C 0            [15:0] malformed packets, saturating
0x06    ERR_ALIGN    RO/W1C 0            [15:0] padding pixels, saturating
0x07    ERR_REG      RO/W1C 0            [15:0] refused register accesses, saturating
0x08    PIXELS       RO     0            [31:0] pixels staged, padding included
======= ============ ====== ============ ============================================

A write of any 32-bit value to an error counter clears it and is never
refused. A write to LINE_LEN, STRIP_LINES or BG_COUNT is checked on its whole
32-bit value, so a value with a bit set above its field is illegal. A write
with an illegal value (LINE_LEN odd, below 2 or above 1,024, STRIP_LINES 0 or
above 64, BG_COUNT above 8), a write to a read-only register other than the
counters, and a read of an unused address are refused. A refused access adds one to
ERR_REG, and a refused read is answered with data 0 and the error bit set. A
write to an unused address is ignored and not counted. BG_COUNT belongs to
the library. A write to it is a library change, is held as section 3
gives and advances the library version, and BG_COUNT returns to 0 whenever
the library is emptied. A refused BG_COUNT write is no library change, so it
is not held and does not advance the version. After reset STATUS reads 0x00000100.

6 Requests that meet
====================

Each row gives the outcome where two requests can meet on one resource.

================================== =========================================================
Case                               Outcome
================================== =========================================================
register write and a strip start   input order decides, as section 3 gives
signature load and the filter      the load is held until the library reads end; the set
computation's library reads        uses the version that its notice gives
register reply and score packet    a packet in flight is finished first; the next is chosen
                                   when the last beat of the one before enters the two-beat
                                   output queue (if none waits then, the first to arrive),
                                   a notice first, then a reply, then a score, so while
                                   ``out_ready`` is low a notice or reply that arrives later
                                   follows the packet already chosen
two register reads                 replies in request order
MBIST start and traffic            see section 7
core reset and traffic             see section 8
================================== =========================================================

7 Test access port and MBIST
============================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0101. The boundary register belongs to the chip's pad ring, so EXTEST and
SAMPLE/PRELOAD select BYPASS.

=========== ====== ============ ======================================
Instruction Code   Data reg.    Length
=========== ====== ============ ======================================
EXTEST      0b0000 BYPASS       1
IDCODE      0b0001 IDCODE       32, value 0x14854001 (reset instruction)
MBIST_CTRL  0b0010 MBIST_CTRL   8
MBIST_STAT  0b0011 MBIST_STATUS 32
SAMPLE      0b0100 BYPASS       1
BYPASS      0b1111 BYPASS       1
others             BYPASS       1
=========== ====== ============ ======================================

The IDCODE's version field (bits [31:28]) is the low four bits of the ID
register's revision, and both are set in metal (specification, section 8.8),
so a metal-only revision changes them together. The IDCODE manufacturer field
is zero, for the chip integrator to set. The MBIST registers are laid out as
below. MBIST_CTRL is written on the falling TCK edge in Update-DR and captures
its current value. The instruction is taken on the falling edge in Update-IR,
so both take effect while TCK stops low there. MBIST_STATUS is read-only.

============ ====== ==========================================================
Register     Bits   Field
============ ====== ==========================================================
MBIST_CTRL   0      start: a run starts on a rise, and a fall aborts it
             3:1    group: 0 groups 1 to 4 in that order, 1 CORR0 to CORR3,
                    2 INV0 to INV3 and PIVOT, 3 LIB and COEF0 to COEF3,
                    4 STAGE, others none
             4      compare invert: every read is taken as a mismatch
             7:5    no function, kept and read back
MBIST_STATUS 0      done
             1      any macro failed
             16:2   macro failed, bit 2+n for macro n (table below)
             20:17  first failing macro, the lowest-numbered of those that
                    fail on the same read
             29:21  first failing address
             30     aborted
============ ====== ==========================================================

Macro numbers are STAGE 0, CORR0 to CORR3 1 to 4, INV0 to INV3 5 to 8,
PIVOT 9, LIB 10, and COEF0 to COEF3 11 to 14. Bits 30:1 are valid when done
is 1, and read as zero otherwise. A start is taken on the rise of the start
bit as seen in the core clock domain, and only after that bit has been seen
low since the last core reset, so a core reset never restarts a run.

A run goes through these steps.

1. ``in_ready`` falls within 8 cycles of the falling TCK edge in Update-DR
   that writes the start, and the input packet in flight, if any, is
   interrupted. The output packet in flight, and at most one more that follows it without a
   gap, are finished, then ``out_valid`` stays low until the run ends.
2. The data path is held in reset, which stops every macro access. Two cycles
   later the BIST enables of the selected group rise, and the group runs
   March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with
   all-zero and all-one words.
3. After the last group the BIST enables fall, and two cycles later the data
   path leaves reset. It then behaves as after a core reset (section 8),
   except that LINE_LEN, STRIP_LINES, the error counters, PIXELS and pending
   register replies are kept, and the rest of an interrupted input packet is
   dropped up to its ``in_last`` beat without being counted. The padding of
   an interrupted start-of-line pixel is counted in ERR_ALIGN and PIXELS only
   as far as it was staged. Register reads and writes taken before
   ``in_ready`` fell that still wait are handled after the run, in input
   order. A BG_COUNT write that still waits for the library is applied after
   the run, to the emptied library.

Results are cleared when a run starts and by a core reset, which clears done
with them. A fall of the start bit, or a TAP reset, aborts a run. The run then
skips to step 3 and reports done with the aborted bit. An abort before the data path is held
leaves the data path as it was, and an interrupted input packet continues.

8 Resets
========

``rst_n`` resets the core clock domain, asynchronously on assertion and
synchronously on release. While it is low, ``in_ready`` and ``out_valid`` are
low. After release the correlation memories are cleared in 512 cycles, during
which ``in_ready`` stays low. The first beat can be taken in cycle 516 after
the release edge at the latest. A core reset abandons the packets in flight
on both streams, empties the library, clears the configuration registers to
their reset values, and starts scoring in the no-set state. The TAP keeps
working and keeps its instruction. A sender must start its next packet with a
header beat.

``jtag_trst_n`` resets the TAP controller to Test-Logic-Reset and the
instruction to IDCODE. It clears MBIST_CTRL, which aborts a running MBIST,
and leaves the data path, when not under MBIST, running. Test-Logic-Reset
reached by TMS has the same effect on the TAP.

In test mode (``test_mode`` high) the reset synchronizer is bypassed, and
``rst_n`` drives the core flip-flops' resets directly.
