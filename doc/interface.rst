.. ============================================================================
.. interface.rst
.. Ports, records, registers and access rules
.. ============================================================================

=======================================
Mantella-FMU Interface Specification
=======================================

1 Overview
==========

Mantella-FMU is one flat macro, ``mantella_fmu``, with two clocks. All
matching logic runs on the core clock ``clk`` (0.9375 ns, or 0.8333 ns in
the 1.2 GHz grade of release 2.0). The AHB-Lite
configuration port runs on the fabric clock ``hclk`` (2.5 ns), which is
asynchronous to ``clk``. This document defines every port, record, register
and access rule that can be observed from outside the macro. A testbench
written from this document alone must be able to predict every output.
From release 1.1 on, the register ``DIST_MAX`` sets a ceiling on the distance
of a pair record (Section 5.4). From release 1.3 on, the bit
``RATIO.REJECT_SINGLE`` makes a landmark with exactly one candidate fail the
ratio test (Section 5.2). At the reset values of both the macro behaves as
release 1.0.

Bit fields are written ``[msb:lsb]``. Fixed-point formats are written Qm.n,
where m counts the integer bits without the sign bit, so a signed Qm.n value
has 1 + m + n bits. Bits that no table lists are reserved. Reserved fields
read as zero and are ignored on input.

2 Ports
=======

2.1 Port list
-------------

The ports are listed by interface in the following table.

=====================  =====  =====  ======  ============================================
Port                   Dir    Width  Clock   Function
=====================  =====  =====  ======  ============================================
``clk``                in     1              core clock
``rst_n``              in     1              core reset, active low, asynchronous assertion
``hclk``               in     1              fabric clock
``hresetn``            in     1              fabric reset, active low, asynchronous assertion
``chain_w_data``       in     128    clk     landmark chain data from the west neighbour
``chain_w_valid``      in     1      clk     beat valid
``chain_w_last``       in     1      clk     last beat of a record
``chain_w_dest``       in     2      clk     destination instance of the beat
``chain_w_credit``     out    1      clk     credit return to the west neighbour
``chain_e_data``       out    128    clk     landmark chain data to the east neighbour
``chain_e_valid``      out    1      clk     beat valid
``chain_e_last``       out    1      clk     last beat of a record
``chain_e_dest``       out    2      clk     destination instance of the beat
``chain_e_credit``     in     1      clk     credit return from the east neighbour
``kp_data``            in     256    clk     keypoint stream data
``kp_valid``           in     1      clk     keypoint beat valid
``kp_last``            in     1      clk     last beat of a keypoint record
``kp_ready``           out    1      clk     keypoint beat accepted
``res_data``           out    64     clk     result record
``res_valid``          out    1      clk     result record valid
``res_ready``          in     1      clk     result record accepted
``hsel``               in     1      hclk    AHB-Lite slave select
``haddr``              in     12     hclk    byte address
``htrans``             in     2      hclk    transfer type
``hwrite``             in     1      hclk    write
``hsize``              in     3      hclk    transfer size
``hwdata``             in     32     hclk    write data
``hready``             in     1      hclk    previous transfer complete
``hrdata``             out    32     hclk    read data
``hreadyout``          out    1      hclk    transfer complete
``hresp``              out    1      hclk    0 OKAY, 1 ERROR
``irq``                out    1      hclk    frame-done interrupt, active high, level
``scan_en``            in     1              scan shift enable
``test_mode``          in     1              test mode, opens every clock gate
``scan_in``            in     N              scan chain inputs
``scan_out``           out    N              scan chain outputs
=====================  =====  =====  ======  ============================================

There are N = 16 scan chains. In functional mode ``scan_en`` and
``test_mode`` are held at 0.

2.2 Handshakes
--------------

The keypoint stream and the result stream use valid and ready. A beat is
transferred on a rising edge of ``clk`` at which both are high. The sender
must hold a beat, once valid, until it is transferred. ``kp_ready`` is low
while the core is in reset, before the enable bit is set, and outside the
Load phase.

The landmark chain has no ready. A sender may drive ``chain_*_valid`` high in
a cycle only while it holds a credit. Each cycle in which a receiver drives
``chain_w_credit`` high returns one credit. A sender's credit count resets to
zero and saturates at ten. After its core reset ends, a receiver returns ten
credits, one a cycle, so every receiver grants exactly the depth of its
forward buffer. ``chain_*_data``, ``chain_*_last`` and ``chain_*_dest`` are
meaningful only with valid.

``kp_ready`` is low from the cycle after the keypoint end-of-frame record is
taken until the next Load.

3 Records
=========

3.1 Keypoint records
--------------------

A keypoint record has three beats: a header, descriptor bytes 0 to 31 and
descriptor bytes 32 to 63, with ``kp_last`` high on the third. The end-of-frame
record has one beat, a header with the end flag set, with ``kp_last`` high.
Descriptor byte i is a signed INT8 in bits [8i+7:8i] of its beat, counting i
from 0 within the beat.

The header fields are given in the following table.

=========  ========  ==============================================
Bits       Field     Format
=========  ========  ==============================================
[14:0]     x         keypoint column, unsigned Q11.4
[30:16]    y         keypoint row, unsigned Q11.4
[255]      end       1 for the end-of-frame record
=========  ========  ==============================================

A record is every beat up to and including the beat with ``kp_last``. A
record whose first beat has the end flag is an end-of-frame record, whatever
its length. A keypoint record with other than three beats is malformed. It
takes a keypoint number, is marked invalid and is counted as dropped.

3.2 Landmark records
--------------------

A landmark record has five 128-bit beats: a header, then descriptor bytes 0 to
15, 16 to 31, 32 to 47 and 48 to 63, with ``chain_*_last`` high on the fifth.
The end-of-frame record has one beat, a header with the end flag, with last
high. The sender gives every beat of a record the same destination. Beats of
records for other destinations may come between the beats of a record. Byte i
of a descriptor beat lies in bits [8i+7:8i].

The header fields are given in the following table.

=========  ======  =====================================================
Bits       Field   Format
=========  ======  =====================================================
[16:0]     u       predicted column, signed Q12.4
[27:17]    hw_x    gate half-width in columns, unsigned Q7.4
[48:32]    v       predicted row, signed Q12.4
[59:49]    hw_y    gate half-width in rows, unsigned Q7.4
[79:64]    a       information term a, signed Q2.13
[95:80]    b       information term b (off-diagonal), signed Q2.13
[111:96]   c       information term c, signed Q2.13
[127]      end     1 for the end-of-frame record
=========  ======  =====================================================

A record whose first beat has the end flag is an end-of-frame record,
whatever its length. A landmark record with other than five beats is
malformed. It takes no landmark number and is counted in ``LM_COUNT`` and
``LM_DROPPED``.

3.3 Result records
------------------

Each frame's result stream holds one pair record for every mutual-nearest
pair whose distance is at most ``DIST_MAX`` (Section 5.4), in landmark order,
followed by exactly one terminator record. A frame with no pair sends the
terminator alone. The fields are given in the following table.

=========  =========  ====================================================
Bits       Field      Pair record / terminator
=========  =========  ====================================================
[21:0]     distance   squared L2 distance / zero
[40:32]    keypoint   keypoint number / number of pair records in the frame
[55:48]    landmark   landmark number / zero
[62]       pair       1 / 0
[63]       last       0 / 1
=========  =========  ====================================================

All other bits are zero.

4 Frame operation
=================

4.1 Phases
----------

The core runs each frame through four phases, Load, Match, Final and Done.
The phase can be read in ``STATUS``.

Load
   Keypoints are numbered 0, 1, 2 and so on in order of arrival, counting
   every keypoint record, malformed ones too. Keypoint k is kept when k is
   below 512, its cell lies in the grid and its cell number is not smaller
   than that of the last kept keypoint. A keypoint that is not kept is
   counted once in ``KP_DROPPED``, whatever rules it breaks, and leaves the
   last kept cell unchanged. A keypoint numbered 512 or above takes no
   storage. One below 512 that is dropped keeps its number, is stored as
   invalid and is never a candidate. The cell of a keypoint is
   (y >> (4 + SY)) * 16 + (x >> (4 + SX)), and it lies in the grid when both
   x >> (4 + SX) and y >> (4 + SY) are below 16. Load ends when the
   end-of-frame record has been taken and the cell index and the cleared
   tables are all written. ``STATUS.LOAD_DONE`` is then set.

Match
   Landmarks addressed to this instance are numbered 0, 1, 2 and so on in
   order of arrival. Landmarks beyond the 256th are discarded and counted in
   ``LM_DROPPED``. Each landmark is matched as given in Section 5. Match ends
   when the landmark end-of-frame record has been taken and every landmark
   before it has been written to the result table.

Final
   Each landmark's result is read in landmark order. A landmark that passed
   the ratio test, is the best landmark of its best keypoint and has a best
   distance of at most ``DIST_MAX`` sends a pair record. The terminator
   follows the last landmark.

Done
   When the terminator has been accepted, ``STATUS.FRAME_DONE`` is set and
   ``irq`` rises if ``IRQ_EN`` is set. The core stays in Done until software
   writes 1 to ``STATUS.FRAME_DONE``, and then enters Load for the next
   frame.

Load is entered when ``CTRL.ENABLE`` is set, after Done, and after an abort.
On entry the counters are cleared and the configuration registers ``GRID``,
``GATE_THR``, ``RATIO`` and ``DIST_MAX`` are copied into the engine, so a
write to them during a frame takes effect with the next frame.

4.2 Landmark chain
------------------

The chain carries one beat a cycle. A beat whose destination equals
``CTRL.INSTANCE`` while ``CTRL.ENABLE`` is set is an own beat and is taken off
into the landmark slots. Every other beat is forwarded to the east. Until the
enable bit is set every beat is forwarded. A forwarded beat leaves on the
east pins exactly three cycles after it arrived on the west pins when the
forward buffer is empty and a credit is held. When a forwarded beat is waiting
for a credit, a credit arriving on ``chain_e_credit`` releases it, and the
entry that it frees is returned on ``chain_w_credit`` exactly three cycles
after the credit arrived. Every pin of the chain is registered. Forwarding
runs at one beat a cycle for as long as credits arrive at that rate.

Beats leave the forward buffer in arrival order, own beats too. A beat is
classed as own or forwarded when it leaves the head of the buffer. The entry
of every beat that leaves is returned on ``chain_w_credit`` within three
cycles. An own beat
at the head of the buffer waits until a landmark slot can take it, and the
beats behind it wait with it. There are three landmark slots. An own beat
that arrives before Match is held in a slot and is processed once Match
begins, so a sender that breaks the load-done rule stops its own instance's
part of the chain but loses no data.

5 Matching rules
================

5.1 Gate
--------

The grid has 16 by 16 cells of 2^SX by 2^SY pixels. For a landmark, the cells
under its gate are those that meet the closed box from u - hw_x to u + hw_x
and from v - hw_y to v + hw_y, clipped to the grid. In cell units the box
spans columns (u - hw_x) >>> (4 + SX) to (u + hw_x) >>> (4 + SX), where
>>> is an arithmetic shift of the exact signed sum, and likewise for rows. The
cells are visited in row order, and the keypoints of a cell in order of
their numbers.

For each keypoint in those cells, dx = x - u and dy = y - v are formed
exactly and saturated to signed Q7.4 (-128.0 to 127.9375). The Mahalanobis
value is

   m = floor(a * floor(dx * dx)) + floor(2b * floor(dx * dy)) + floor(c * floor(dy * dy))

where every floor rounds toward minus infinity to 4 fractional bits and the
sum is exact, in signed Q19.4. The term 2b is exact, one bit wider than b,
and the floor is taken after the product with it. A difference of exactly
-128.0 or 127.9375 is not saturated. The keypoint is a candidate when neither dx
nor dy saturated and m is not greater than ``GATE_THR``. A negative m passes.

5.2 Distance and tracking
-------------------------

The distance of a candidate is the exact sum over the 64 descriptor bytes of
the squared difference between the keypoint's byte and the landmark's byte,
an unsigned 22-bit value. For each landmark the best distance d1 with its
keypoint and the second-best distance d2 are kept. A distance strictly
smaller than d1 replaces the best, and the old best becomes the second. A
distance equal to or greater than d1 and strictly smaller than d2 replaces the
second. Ties therefore keep the candidate seen first.

A landmark with two or more candidates passes the ratio test when
256 * d1 <= r * d2, with r the ratio threshold of ``RATIO``. A landmark with
exactly one candidate passes when ``RATIO.REJECT_SINGLE`` is 0 and fails
when it is 1. A landmark with no candidate fails. ``REJECT_SINGLE`` does not
act on the conflict table, so the keypoint of a landmark that it refuses is
not given to another landmark (Section 5.3).

5.3 Conflict table
------------------

The conflict table holds, for every keypoint, the best landmark seen so far
and its distance. For each candidate the entry of its keypoint is replaced
when it is empty or when the new distance is strictly smaller, so a tie keeps
the landmark seen first, which is the lower landmark number. Every candidate
updates the table, including those of a landmark that fails the ratio test. A landmark and keypoint form a mutual pair when the
landmark passed the ratio test and its best keypoint's entry names that
landmark at the end of Match.

5.4 Distance ceiling
--------------------

A mutual pair sends a pair record only when the landmark's best distance d1
is not greater than ``DIST_MAX``, so a distance equal to the ceiling passes.
``MATCH_COUNT`` and the terminator's keypoint field count the records sent.
The ceiling does not act on the conflict table, which every candidate updates
as in Section 5.3. The largest distance is 64 x 255^2 = 4,161,600 (0x3F8040),
so at the reset value 0x3FFFFF, or at any value of at least 0x3F8040, the
result stream is that of release 1.0.

6 Registers
===========

6.1 Register map
----------------

Registers are 32 bits wide at word addresses. The map is given in the
following table. Reset values are given in hexadecimal.

=======  ===========  ======  ========  ==============================================
Offset   Name         Access  Reset     Fields
=======  ===========  ======  ========  ==============================================
0x000    ID           RO      464D5531  identification
0x004    CTRL         RW      0         [0] ENABLE, [1] ABORT, [5:4] INSTANCE
0x008    GRID         RW      66        [2:0] SX, [6:4] SY
0x00C    GATE_THR     RW      0         [15:0] Mahalanobis threshold, unsigned Q12.4
0x010    RATIO        RW      0         [7:0] ratio threshold r, [8] REJECT_SINGLE
0x014    STATUS       RO/W1C  0         [0] LOAD_DONE, [1] FRAME_DONE, [2] ABORTING,
                                        [5:4] PHASE (0 Load, 1 Match, 2 Final, 3 Done)
0x018    IRQ_EN       RW      0         [0] interrupt enable
0x01C    HWCFG        RO      LANES     [5:0] LANES, the number of distance lanes
0x020    KP_DROPPED   RO      0         [19:0] keypoints dropped in the frame
0x024    LM_COUNT     RO      0         [19:0] landmark records taken in the frame
0x028    LM_DROPPED   RO      0         [19:0] landmarks discarded in the frame
0x02C    CAND_COUNT   RO      0         [19:0] candidates in the frame
0x030    MATCH_COUNT  RO      0         [19:0] pair records sent in the frame
0x034    DIST_MAX     RW      3FFFFF    [21:0] ceiling on the best distance d1
=======  ===========  ======  ========  ==============================================

Counters saturate at 0xFFFFF. ``LM_COUNT`` counts every own landmark record
other than the end-of-frame record, including those discarded.

6.2 Field rules
---------------

``CTRL.ENABLE`` is set by writing 1 and cleared only by the core reset.
``CTRL.INSTANCE`` can be written only while ``ENABLE`` is 0, including in the
write that sets it. ``CTRL.ABORT`` reads as 0. Writing 1 to it in Load or
Match starts an abort, shown by ``STATUS.ABORTING``. Writing 1 before the
enable bit is set, including in the write that sets it, in Final, in Done or
during an abort has no effect.

``STATUS.FRAME_DONE`` is cleared by writing 1. The other status bits are read
only. ``LOAD_DONE`` is cleared when Load is entered. Before the enable bit is
set, ``PHASE`` reads 0 and nothing is accepted. While ``ABORTING`` is set,
``PHASE`` and ``LOAD_DONE`` keep the values of the phase in which the abort
began.

``irq`` is ``FRAME_DONE`` and ``IRQ_EN`` carried to ``hclk`` and registered
there. It follows within five ``hclk`` cycles of the terminator's handshake,
of the response to a write that changes either bit, or of the release of
``hresetn``, and it is low while the fabric side is in reset.

``DIST_MAX`` takes any value from 0 to 0x3FFFFF. A frame uses the value
copied at its Load entry (Section 4.1). ``RATIO.REJECT_SINGLE`` is copied
with the ratio threshold in the same way.

6.3 Bus rules
-------------

Only 32-bit accesses (``hsize`` = 2) to word-aligned addresses are supported.
Any other access receives an ERROR response and changes nothing. A read of an
unmapped address returns zero, and a write to an unmapped or read-only
address is ignored, both with OKAY. Every access inserts wait states while
it crosses to the core clock. An access while the core is in reset receives
an ERROR response.

7 Requests that meet
====================

The outcome where two requests can meet on one register or resource is given
in the following table.

==============================================  =================================================
Case                                            Outcome
==============================================  =================================================
Counter read while the engine updates it        Either the old or the new value; the order is free
``FRAME_DONE`` cleared while the frame runs     No effect; the bit is set only in Done
Configuration register written during a frame   Takes effect at the next Load (Section 4.1)
Configuration register written during an abort  Takes effect at the Load that ends the abort
                                                when the write completes before the
                                                end-of-frame record that the abort waits for is
                                                taken, and at the Load after it when its address
                                                phase follows the rise of ``kp_ready`` in the
                                                first. Between the two, at either Load; the
                                                order is free. A value for the restarted frame
                                                must be written before the abort
``INSTANCE`` written while enabled              Ignored
Abort written in Final or Done                  Ignored; the frame completes
Own landmark beats during Load                  Held in the slots and matched in Match
Keypoint beats outside Load                     Not accepted (``kp_ready`` low)
Access pending when ``rst_n`` asserts           Completes with ERROR, or with OKAY if it
                                                completes within three ``hclk`` periods of the
                                                assertion, which the core reset takes to reach
                                                the fabric side; a write may or may not have
                                                taken effect before the reset
Access pending when ``hresetn`` asserts         Abandoned; a write may or may not take effect,
                                                and nothing else changes
Access in the first cycles after ``hresetn``    Performed; ``hreadyout`` stays low until the
rises                                           slave is running. An access sampled while
                                                ``rst_n`` is low, or at the first to fourth
                                                ``hclk`` edge after it rises, takes the
                                                outcome of the ``rst_n`` rows
Access after ``rst_n`` rises, counted by the    ERROR at the first and second edge, ERROR or
``hclk`` edge that samples its address phase    performed at the third and fourth, performed
                                                from the fifth on; with a release away from an
                                                ``hclk`` edge the third gives ERROR and the
                                                fourth is performed. This holds with
                                                ``hresetn`` high from one ``hclk`` period or
                                                more before ``rst_n`` rises. Otherwise the
                                                first to fourth edge can give either outcome,
                                                and from the fifth on the access is performed
==============================================  =================================================

8 Abort
=======

An abort drains the frame and returns to Load without a reset. The landmark
slots are emptied and no further landmark starts. Candidates already in the
pipeline complete. The open input stream is then discarded: in Load,
keypoint beats are taken and dropped up to and including the next
end-of-frame record, and in Match, own landmark beats are taken and dropped
up to and including the landmark end-of-frame record. A record whose end was
already taken is not waited for again. Load is then entered, with its
clears. No result record is sent for an aborted frame, and ``FRAME_DONE`` is
not set. The senders must finish every frame they have started. An abort in
Load empties the slots but does not discard landmark beats, because the host
sends landmarks only after ``LOAD_DONE``.

An abort written in Load can take effect just after Load ends. An abort that
takes effect in Match, shown by ``ABORTING`` with ``LOAD_DONE``, waits for the
landmark end-of-frame record, which the host must then send, after the
frame's landmarks if it has begun them.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` resets the whole core domain: the phase, the registers, the chain
and its credits, the slots, the pipelines and the counters. The memories
keep their contents, which the next Load rewrites. While the core is in
reset, ``kp_ready``, ``res_valid``, ``chain_e_valid`` and ``chain_w_credit``
are low from the second ``clk`` edge after ``rst_n`` falls, and AHB-Lite
accesses that complete more than three ``hclk`` periods after it falls
receive ERROR. The grant of ten credits starts within eight ``clk``
cycles after ``rst_n`` rises. The fabric side is not reset.

9.2 Fabric reset
----------------

``hresetn`` resets the AHB-Lite slave and the interrupt output. From the
first ``hclk`` edge after ``hresetn`` falls until its release, ``hreadyout``
is high, ``hresp`` is OKAY and ``irq`` is low. The core domain keeps running,
and its registers keep their values.

9.3 Minimum lengths
-------------------

Each reset must be held low for at least 10 ns in functional mode, which is
four ``hclk`` periods. This covers the two stages of each reset synchronizer,
the handshake of an access in flight, and the synchronizer that carries the
core reset to the fabric side. This length and the access rules of Section 7
hold for a core clock between 500 MHz and 1.2 GHz. The resets may be asserted
alone or together and in any order. No transfer may be started on the
AHB-Lite port while ``hresetn`` is low.
