.. =============================================================================
.. interface.rst : ports, registers and arithmetic of the preselector
.. =============================================================================

=====================================
gpm_preselector interface
=====================================

1 Overview
==========

``gpm_preselector`` takes the luma samples of each 64x64 CTU, answers each CU
request with the four geometric partitioning (GPM) modes that a gradient vote
ranks highest, and costs each of them by blended 8x8 SATD against a pair of
inter candidates, in both orders. This document gives everything that is seen
at the ports and the ring registers, and the arithmetic that fixes every
result bit. A reference model (``model/gpm_model.py``) computes the results
from it.

The block has two clocks. ``clk_core`` (943 ps) runs everything except the
register ring node, which runs on ``clk_ring`` (10 ns). The clocks are
asynchronous to each other.

2 Ports
=======

Every data interface is valid/ready. A transfer happens on a rising edge of
its clock where valid and ready are both high. Ports are grouped by edge in
the following table.

=====================  =====  =====  ==========  =======================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  =======================================
``clk_core``           in     1      \-          Core clock, 943 ps
``clk_ring``           in     1      \-          Ring clock, 10 ns
``rst_core_n``         in     1      async       Core reset, active low
``rst_ring_n``         in     1      async       Ring reset, active low
``src_valid``          in     1      clk_core    Source beat valid
``src_ready``          out    1      clk_core    Source beat accepted
``src_data``           in     160    clk_core    One 4x4 luma block
``src_tag``            in     1      clk_core    High on the first beat of a CTU
``cu_valid``           in     1      clk_core    CU request valid
``cu_ready``           out    1      clk_core    CU request accepted
``cu_data``            in     24     clk_core    CU request (section 3.2)
``pred_valid``         in     1      clk_core    Prediction beat valid
``pred_ready``         out    1      clk_core    Prediction beat accepted
``pred_data``          in     160    clk_core    One 4x4 block of a candidate
``pred_tag``           in     9      clk_core    Candidate, last beat, CU id
``res_valid``          out    1      clk_core    Result beat valid
``res_ready``          in     1      clk_core    Result beat taken
``res_data``           out    64     clk_core    Result beat (section 3.4)
``ring_in_valid``      in     1      clk_ring    Ring byte in valid
``ring_in_ready``      out    1      clk_ring    Ring byte in accepted
``ring_in_data``       in     8      clk_ring    Ring byte in
``ring_out_valid``     out    1      clk_ring    Ring byte out valid
``ring_out_ready``     in     1      clk_ring    Ring byte out taken
``ring_out_data``      out    8      clk_ring    Ring byte out
``ring_node_id``       in     4      static      This instance's ring address
``scan_en``            in     1      \-          Scan shift enable
``test_mode``          in     1      static      Test mode, resets from the ports
``scan_in``            in     16     \-          Scan chain inputs
``scan_out``           out    16     \-          Scan chain outputs
=====================  =====  =====  ==========  =======================================

``ring_node_id`` is tied to a different constant at each of the four
instances in the SoC. It is read only by the ring node.

In functional use ``scan_en`` and ``test_mode`` are 0. ``scan_in`` and
``scan_out`` are connected to the chains by the implementation flow. In the
RTL ``scan_out`` is driven low.

3 Data formats
==============

3.1 Source beats
----------------

A CTU is 256 beats. Beat ``b`` carries the 4x4 block at block column
``b % 16`` and block row ``b / 16`` (raster order). Sample ``(r, c)`` of the
block (row ``r``, column ``c``) is the unsigned 10-bit value in
``src_data[10*(4*r+c) +: 10]``. ``src_tag`` is 1 on beat 0 of every CTU and 0
on the other 255 beats.

3.2 CU requests
---------------

Each request names one CU of the current request CTU. The first request after
reset belongs to the first CTU received after reset, and every request with
the last-CU flag set moves the next request on to the following CTU. The
fields of ``cu_data`` are given in the following table.

=========  ========  ===================================================
Bits       Field     Meaning
=========  ========  ===================================================
[3:0]      ``x4``    Left edge in 4-sample units within the CTU
[7:4]      ``y4``    Top edge in 4-sample units within the CTU
[11:8]     ``w4m1``  Width / 4 - 1
[15:12]    ``h4m1``  Height / 4 - 1
[16]       ``last``  Last CU of its CTU
[23:17]    ``id``    CU id, returned with the results and in ``pred_tag``
=========  ========  ===================================================

A request is legal when width and height are each 8, 16, 32 or 64, the CU is
neither 8x64 nor 64x8, and ``4*x4 + width`` and ``4*y4 + height`` are at most
64. Every request is accepted, legal or not.

3.3 Prediction beats
--------------------

Motion compensation sends one pair for every request, in request order and
illegal requests included: candidate 0, then candidate 1. A legal WxH
candidate is ``W*H/16`` beats of 4x4 blocks in raster order of the CU, with
samples laid out as in 3.1. The tag is given in the following table.

=========  ==============  ===========================================
Bits       Field           Meaning
=========  ==============  ===========================================
[0]        ``candidate``   0 for the first candidate, 1 for the second
[1]        ``last``        Last beat of this candidate
[8:2]      ``id``          CU id of the request
=========  ==============  ===========================================

Framing follows the tags. A candidate ends with the beat whose ``last`` bit
is 1, and a pair ends with the second such beat. A beat whose candidate bit,
CU id or ``last`` bit differs from the expected value (for example ``last``
before beat ``W*H/16 - 1``, or no ``last`` on it) sets the sticky error
``PRED_TAG`` and the error flag of all eight result beats of that CU. Beats
past ``W*H/16`` in a candidate are discarded. Block ``j`` of a candidate is
written at index ``j`` of its memory. If a candidate ends early, a missing
block ``j`` holds block ``j`` of the same candidate from the last pair that
wrote one, or what a later BIST session left there (all 0 after a complete
session on a good memory), and the costs are computed with it.

For an illegal request the block accepts and discards beats up to the end of
the pair, without checking their tags, and then sends its error beats.

3.4 Result beats
----------------

Every request, legal or not, gets eight result beats, in request order. Beat
``k`` (0 to 7) carries rank ``k / 2`` and order ``k % 2``. The fields of
``res_data`` are given in the following table.

=========  ===========  ==========================================================
Bits       Field        Meaning
=========  ===========  ==========================================================
[6:0]      ``id``       CU id
[8:7]      ``rank``     0 for the highest bin
[14:9]     ``mode``     GPM partition index, 0 to 63
[15]       ``order``    0: candidate 0 is partition A; 1: candidate 1 is partition A
[16]       ``error``    Illegal request or prediction tag error
[17]       ``last``     1 on beat 7
[31:18]    \-           0
[63:32]    ``cost``     Blended 8x8 SATD of the CU (section 5.5)
=========  ===========  ==========================================================

The error beats of an illegal request carry ``mode`` 0 and ``cost`` 0.

3.5 Gradient points and bins
----------------------------

Ingest turns every 4x4 block into four points, one for each 2x2 sub-block at
block offsets (0,0), (0,2), (2,0) and (2,2). Point ``p = 2*sy + sx`` is at
sub-block row ``sy`` and column ``sx``. The four points of a block form one
64-bit gradient word with point ``p`` in bits ``[16*p +: 16]``. A point has
the following fields.

=========  =============  ==========================================
Bits       Field          Meaning
=========  =============  ==========================================
[9:0]      ``amplitude``  ``(|Gx| + |Gy|) >> 1``, 0 to 1,023
[10]       ``side``       Runner-up side (section 5.2)
[15:11]    ``angle``      GPM angle index, one of the 20 in section 5.1
=========  =============  ==========================================

Bins are 20-bit unsigned sums, one for each of the 64 modes. A bin gets at
most one credit from each point, so it cannot overflow for a 64x64 CU.

4 Operation
===========

4.1 Normal operation
--------------------

Source beats are accepted while a CTU slot is free. The block has two slots.
A slot is freed once every CU of its CTU (up to the last-CU flag) has been
voted and refined. CU requests are queued and handled one at a time in
request order. The vote of a CU starts once its CTU has been received
completely.

For each CU the block votes over the CU's points (two points a cycle), ranks
the bins, loads the prediction pair, and refines the four ranked modes in
both orders. Vote and rank of one CU overlap the refine of the CU before and
its own pair load. Pairs are taken in request order, each once the pair
before it is in and, for a legal request, once the prediction memories are
free. Neither waits for the CU's CTU, and the pair of an illegal request is
taken and discarded as soon as it is next. ``pred_ready`` is high only while
a pair can be written, apart from the one cycle after a short pair
(section 4.2), because the prediction memories are single-port and the refine
reads them every cycle. With a sender that does not pause, a 64x64 CU takes
2,560 cycles (512 load beats and 2,048 refine cycles) and the three CU depths
of a CTU (one 64x64, four 32x32, sixteen 16x16) take 7,680 cycles.

The eight result beats of a CU go out in beat order. ``res_valid`` stays high
until each beat is taken, and the beats of the next CU follow.

4.2 Cases where requests meet
-----------------------------

The outcome is fixed wherever two requests meet on one resource, as the
following table gives. A short pair is one whose second candidate ends before
its expected length (``W*H/16`` beats for a legal request, the length of its
first candidate for an illegal one).

===============================================  ================================================
Case                                             Outcome
===============================================  ================================================
CU request for a CTU not yet received            Accepted and queued; the CU waits
Pair offered before its CU reaches pair load     Waits; ``pred_ready`` is low, except that after
                                                 a short pair it can stay high for one more
                                                 cycle, and a beat taken then is held as the
                                                 first beat of the next pair
Error event and a clearing write in one cycle    The bit stays set
MBIST start written while pending or running     Start ignored, ``credit_off`` still loaded
Status read in the cycle BIST ends               Old or new value; the order is free
Core register frame while the core is in reset   Answered with ``err`` = 1 (section 6)
===============================================  ================================================

4.3 Resets
----------

Each reset is asserted asynchronously and released synchronously inside the
block. No port accepts a transfer while the logic behind it is in reset:
``src_ready``, ``cu_ready``, ``pred_ready`` and ``res_valid`` are low while
``rst_core_n`` is low, from the moment it falls, and ``ring_in_ready`` and
``ring_out_valid`` are low while ``rst_ring_n`` is low. Each returns at the
earliest two ``clk_core`` (or ``clk_ring``) edges after its reset rises.

A core reset alone clears all core state and abandons all work in flight,
a BIST run included, as well as the sticky errors and the BIST status. A CU
whose result beats were cut off is not resent. The ring node keeps its
registers and reports the core as in reset. After the core reset:

* Source beats are accepted and discarded until one arrives with ``src_tag``
  high, because frame fetch does not see the reset and may still hold the
  rest of a CTU. That beat starts a new CTU.
* The next CU request is taken as the first CU of the next CTU, and the next
  prediction beat as the start of a pair. Both senders are reset with the
  core.
* The core takes no ring command until it has seen the ring's request low
  (section 6.3).

A ring reset alone clears the ring node, its frame in progress and its
request to the core. The core keeps running, a BIST run included, and
completes any command it has already taken.

A source beat with ``src_tag`` high while a CTU is partly received restarts
that CTU at beat 0 in the same slot and sets the sticky error ``SRC_FRAME``.
A beat with ``src_tag`` low where a CTU's first beat is expected is
discarded, after a core reset and otherwise.

4.4 MBIST
---------

A write of 1 to ``CONTROL.start`` makes a start pending. While it is pending
the block finishes the accepted work:

* Source beats are still accepted until the CTU being received is complete,
  and also until the CTU that accepted requests wait for has begun and is
  complete. After that ``src_ready`` stays low. While only such a waiting
  CTU is let in, ``src_ready`` may be high in single cycles.
* CU requests are accepted while they belong to a CTU that has begun to
  arrive. Requests for the CTU that accepted requests wait for can also be
  accepted before it begins, in single cycles while the source is let in for
  it. Such a cycle is the one after a cycle in which ``src_ready`` is high,
  and comes only once the CTU before has been received. ``cu_ready`` is low
  for any later CTU.
* Once every accepted CU has sent its results and both slots are free, BIST
  runs.

BIST runs March C- on all 24 memories in parallel, at ``clk_core``. While it
runs, ``src_ready``, ``cu_ready`` and ``pred_ready`` are low. After it every
slot is empty, and normal operation resumes. The status reports pass or
fail, the first failing memory and a map of failing memories. From the
start write to a status read showing ``done`` takes at most 8,000 ``clk_core``
cycles.

The memories are numbered as in the following table.

=========  ==================  ============================
Index      Memory              Organisation
=========  ==================  ============================
0 to 4     Source slot 0       ``src_data`` bits 32*m +: 32
5 to 9     Source slot 1       As slot 0
10 to 14   Prediction cand. 0  ``pred_data`` bits 32*m +: 32
15 to 19   Prediction cand. 1  As candidate 0
20, 21     Gradient slot 0     Blocks 0 to 127, 128 to 255
22, 23     Gradient slot 1     As slot 0
=========  ==================  ============================

The first failing memory is the lowest index among those that fail in the
first cycle in which any comparison fails.

5 Arithmetic
============

5.1 GPM modes
-------------

The 64 modes are the GPM partitions of ITU-T H.266 (Versatile Video Coding),
section 8.5.7.2 and its tables of ``angleIdx`` and ``distanceIdx``. Mode
``m`` has angle ``A[m]`` and distance ``D[m]``, listed below in mode order.

::

  A = 0 0 2 2 2 2 3 3 3 3 4 4 4 4 5 5 5 5 8 8 11 11 11 11 12 12 12 12
      13 13 13 13 14 14 14 14 16 16 18 18 18 19 19 19 20 20 20 21 21 21
      24 24 27 27 27 28 28 28 29 29 29 30 30 30
  D = 1 3 0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3 1 3 0 1 2 3 0 1 2 3
      0 1 2 3 0 1 2 3 1 3 1 2 3 1 2 3 1 2 3 1 2 3
      1 3 1 2 3 1 2 3 1 2 3 1 2 3

The 20 angles in ring order are 0, 2, 3, 4, 5, 8, 11, 12, 13, 14, 16, 18, 19,
20, 21, 24, 27, 28, 29, 30. ``dis[a]`` is the same section's table of
displacements, which for these angles is:

::

  a      0  2  3  4  5  8 11 12 13 14 16 18 19 20 21 24 27 28 29 30
  dis    8  8  8  4  4  0 -4 -4 -8 -8 -8 -8 -8 -4 -4  0  4  4  8  8

with also ``dis[6] = 2``, ``dis[10] = -2``, ``dis[22] = -2`` and
``dis[26] = 2``. The normal of angle ``a`` is ``(nx, ny) = (dis[a],
dis[(a + 8) % 32])`` in sample coordinates (x to the right, y down).

For a WxH CU and mode ``m`` with ``a = A[m]`` and ``d = D[m]``:

* If ``a % 16 == 8``, or ``a % 16 != 0`` and ``H >= W``, the line is shifted
  vertically: ``offX = -W/2`` and ``offY = -H/2 + s*((d*H) >> 3)``.
* Otherwise ``offX = -W/2 + s*((d*W) >> 3)`` and ``offY = -H/2``.
* Here ``s`` is +1 for ``a < 16`` and -1 otherwise.

5.2 Gradient and angle
----------------------

For a 2x2 sub-block with samples ``p00`` (top left), ``p01`` (top right),
``p10`` and ``p11``, following the 2x2 filter of "A VLSI Architecture Design
of an Edge Based Fast Intra Prediction Mode Decision Algorithm for
H.264/AVC", section 2.2:

::

  Gx = (p01 + p11) - (p00 + p10)
  Gy = (p10 + p11) - (p00 + p01)
  amplitude = (|Gx| + |Gy|) >> 1

The angle is found by the shift-only slope test of the same section, with the
GPM slopes 0, 1/4, 1/2, 1, 2 and vertical. With ``ax = |Gx|`` and
``ay = |Gy|``, the slope class ``k`` is the first that holds:

=====  ==================  =======
``k``  Condition           Slope
=====  ==================  =======
0      ``8*ay <= ax``      0
1      ``8*ay <= 3*ax``    1/4
2      ``4*ay <= 3*ax``    1/2
3      ``3*ay <= 4*ax``    1
4      ``ay <= 4*ax``      2
5      otherwise           vertical
=====  ==================  =======

The quadrant and ``k`` give the angle:

========================  ==================
Quadrant                  Angle for k = 0..5
========================  ==================
``Gx >= 0``, ``Gy <= 0``  0 2 3 4 5 8
``Gx < 0``, ``Gy <= 0``   16 14 13 12 11 8
``Gx < 0``, ``Gy > 0``    16 18 19 20 21 24
``Gx >= 0``, ``Gy > 0``   0 30 29 28 27 24
========================  ==================

The runner-up is the neighbour of the angle in ring order on the side where
the gradient lies. With ``(nx, ny)`` the normal of the angle,
``c = nx*Gy - ny*Gx``. ``side`` is 1 when ``c < 0``, and the runner-up is
then the next angle in ring order (after 30 comes 0). ``side`` is 0 when
``c > 0``, and the runner-up is the previous angle (before 0 comes 30).

When ``c = 0`` the gradient lies on the normal, and the runner-up is the
neighbour of the lower slope class: ``side`` is 1 for angles 11, 12, 13, 14,
27, 28, 29 and 30, and 0 for the others. The 2x2 filter reads an edge of
slope 1/4, as the GPM blend draws it, as exactly slope 1/2, so this choice
lets such an edge reach its own orientation through the runner-up.

Note that a 2x2 sub-block sees a step only between its own two columns or
rows. A hard step that lies exactly between two sub-blocks (at an even sample
position) gives no gradient at all. Real edges, and edges drawn by the GPM
blend, spread over several samples and are seen.

5.3 Vote
--------

A point belongs to a CU when its 4x4 block lies inside the CU. Its position
is the top-left sample ``(xp, yp)`` of its 2x2 sub-block, in CU coordinates.
An angle ``a`` votes for a line of its orientation ``o = a % 16``, which
angles ``o`` and ``o + 16`` share. For each mode ``m`` with
``A[m] % 16 == o``, with offsets from 5.1 for the CU:

::

  dist(m) = (xp + 1 + offX) * nx + (yp + 1 + offY) * ny

with ``(nx, ny)`` the normal of ``A[m]``. The angle votes for the mode with
the smallest ``|dist(m)|``; a tie goes to the lower mode index. Each point
adds its ``amplitude`` to the bin of its angle's mode and
``amplitude >> 1`` to the bin of its runner-up's mode. The runner-up credit
is dropped while ``CONTROL.credit_off`` is 1 (section 6.2), and the point
then adds to the bin of its angle's mode alone. The bins start at 0 for each
CU. The vote takes the CU's blocks in raster order, points 0 and 1 of a block
in one cycle and points 2 and 3 in the next.

5.4 Rank
--------

The ranked modes are the four modes with the largest bins, in decreasing
order of bin value; a tie goes to the lower mode index. They are available
at most 12 cycles after the CU's last vote enters the bins.

5.5 Weights, blend and cost
---------------------------

For sample ``(x, y)`` of the CU and mode ``m`` with angle ``a``:

::

  idx     = (2*(x + offX) + 1) * nx + (2*(y + offY) + 1) * ny
  idxL    = 32 + idx   when a < 13 or a > 27
            32 - idx   otherwise
  w       = min(8, max(0, (idxL + 4) >> 3))        (>> rounds down)

For order 0, ``P_A`` is candidate 0 and ``P_B`` candidate 1; order 1 swaps
them. The blend and residual of each sample are

::

  blend = (P_A * w + P_B * (8 - w) + 4) >> 3
  r     = src - blend

which equals the H.266 blend of section 8.5.7.2 at a bit depth of 10.

The cost is a sum over the CU's 8x8 blocks, taken from the CU's top-left
corner. For each block ``R`` (8x8 residuals), ``C = H8 * R * H8^T`` with the
unnormalised 8x8 Hadamard matrix ``H8`` (entries +1 and -1), and the block
adds ``(sum |C| + 2) >> 2``. The row order of ``H8`` does not change the sum.
The cost fits in 32 bits.

6 Register ring
===============

6.1 Frames
----------

The ring carries frames of six bytes. The node counts bytes from its reset,
so a frame is always bytes 0 to 5 after the previous frame. The bytes are
given in the following table.

=====  ===========  ====================================================
Byte   Field        Meaning
=====  ===========  ====================================================
0      ``node``     Bits [3:0]: node address; bits [7:4] are ignored
1      ``cmd``      [3:0] register address, [4] 0, [5] ``err``,
                    [6] ``done``, [7] ``write``
2..5   ``data``     32-bit data, least significant byte first
=====  ===========  ====================================================

The node takes a whole frame in before it sends it on. A frame with
``done`` = 0 whose ``node`` matches ``ring_node_id`` is executed: a write
stores ``data``, a read replaces ``data`` with the register. The node then
sends the frame on with ``done`` = 1, and with ``err`` = 1 when the register
does not exist or the core was in reset. An answer with ``err`` = 1 carries
the frame's data unchanged. Any other frame is sent on unchanged. A frame
that is not executed has left, its last byte included, at most 8
``clk_ring`` cycles after its last byte is in, when ``ring_out_ready`` is
high.

6.2 Registers
-------------

The registers are 32 bits wide and are given in the following table. Bits
that the table does not list read as 0 in every register. Register 8 is in
the ring node; the others are in the core and are reached through the
handshake in 6.3.

=====  =================  ======  ===============================================
Addr   Name               Access  Fields
=====  =================  ======  ===============================================
0      ``ID``             R       ``0x47504D01``
1      ``CONTROL``        R/W     [0] ``start``, [1] ``credit_off``
2      ``MBIST_STATUS``   R       [0] pending, [1] busy, [2] done, [3] pass,
                                  [4] fail, [12:8] first failing memory
3      ``MBIST_FAILMAP``  R       [23:0] one bit for each memory
4      ``ERROR``          R/W1C   [0] ``ILLEGAL_CU``, [1] ``PRED_TAG``,
                                  [2] ``SRC_FRAME``
8      ``RING_STATUS``    R       [0] core in reset, [7:4] ``ring_node_id``
=====  =================  ======  ===============================================

The fields of ``CONTROL`` are given in the following table.

======  ==============  ======  =====  ============================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  ============================================
[0]     ``start``       W       \-     1 makes an MBIST start pending, reads 0
[1]     ``credit_off``  R/W     0      1 drops the runner-up credit (section 5.3)
[31:2]  \-              \-      \-     Ignored, read as 0
======  ==============  ======  =====  ============================================

Every write to ``CONTROL`` loads ``credit_off`` from bit 1 of its data, a
start write included. Bit 0 only starts BIST, as in release 1.1. A core
reset clears ``credit_off``, and a ring reset alone keeps it. With
``credit_off`` at 0 the block computes every result as release 1.1 does.
The vote reads the bit for each point, so a write while a CU is being voted
applies to the rest of that CU's points only, in the order of section 5.3.
Release 1.1 has no ``credit_off``. It ignores bit 1 and reads ``CONTROL`` as 0.

In ``MBIST_STATUS``, pending is 1 from the start write until BIST runs and
busy is 1 while it runs, and the two are never 1 together. ``done``,
``pass``, ``fail``, the first failing memory and the map hold their values
until the next start write or core reset, and read as 0 from that write on.
A write to a read-only register is ignored and gets ``done`` = 1,
``err`` = 0. Addresses 5 to 7 and 9 to 15 get ``err`` = 1.

``RING_STATUS[0]`` is the node's synchronised sample of the core's report
(section 6.3), two to three ``clk_ring`` cycles old when a frame reads it. It
shows a core reset from about two ``clk_ring`` cycles after the reset's first
``clk_core`` edge until about two cycles after the core reports itself active
again. A report shorter than one ``clk_ring`` cycle is not always shown. That
includes a reset of one ``clk_core`` edge with the request low, which is
reported for three ``clk_core`` cycles.

``ILLEGAL_CU`` and ``SRC_FRAME`` are set within three ``clk_core`` cycles of
the request or source beat that raises them. ``PRED_TAG`` is set while the
pair is loaded, before the first result beat of its CU.

6.3 Core handshake
------------------

The node reaches the core registers through a four-phase level handshake.
It sets a request level with its command (write, address, data) held beside
it. The core acts on a high request, holds its response (read data and an
error bit) and raises an acknowledge, which it keeps until the request
falls. The node copies the response only on a rising acknowledge, then drops
the request and waits for the acknowledge to fall before the next one.

The core reports itself in reset from the first ``clk_core`` edge of a core
reset until it has seen the request low after the release, and takes no
request while it does. With the request low that is the third ``clk_core``
edge after ``rst_core_n`` rises. A request that is high then keeps the report
until the node drops it. The request synchroniser in the core is not reset,
so that it holds the node's real level.

A reset of either side must not repeat or invent a command:

* The node reads the core's report through a two-flop synchroniser. During a
  handshake it acts only on a sample taken one whole ``clk_ring`` cycle or
  more after its request rose, by which time the core has seen the request.
  This holds because a ``clk_ring`` cycle (10 ns) is longer than four
  ``clk_core`` cycles.
* When such a sample shows the core in reset, the node drops its request and
  answers the frame with ``err`` = 1. The core has then either not taken the
  command, or taken it before a reset that cleared its effect. An answer with
  ``err`` = 1 therefore means that the command had no effect, and every
  register is as the core reset left it.
* A command that the core has taken is not taken again after a core reset,
  because the core waits for the request to fall.
* After a ring reset the node raises no request until it has seen the
  acknowledge low. The acknowledge synchroniser in the node is not reset.
