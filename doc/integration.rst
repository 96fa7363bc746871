.. =============================================================================
.. integration.rst : integration notes for the SoC top level
.. =============================================================================

=====================================
gpm_preselector integration
=====================================

1 Block and instances
=====================

``gpm_preselector`` is the geometric partitioning (GPM) preselector of one VVC
encoder pipe. It is a flat ASAP7 block at 943 ps (1.06 GHz) with 24 SRAM
macros, memory BIST reached over the register ring, and 16 scan chains. The
SoC places four instances, one for each pipe, around motion compensation,
which occupies the notch of each instance.

The outline is an L whose northeast corner is cut out, and it was frozen with
the RTL. Its dimensions are given in the following table, with the origin at
the southwest corner.

====================  ==========================================================
Quantity              Value
====================  ==========================================================
Bounding box          255.744 um x 181.98 um (46,540 um2)
Notch                 102.276 um x 81.54 um, from (153.468, 100.44) to the
                      northeast corner
L outline             38,201 um2
Core margin           1.08 um inside every edge, the two notch edges included
====================  ==========================================================

The figures in this document come from run r13, the release run of release
1.1 (gpm_preselector releases, section 1), unless another run is named.

1.1 Ring addresses
------------------

Each instance reads its ring address from the static port ``ring_node_id``,
which is tied to a constant. The addresses and the order of the instances on
the ring are given in the following table.

======  ================  ==========================  ==========================
Pipe    ``ring_node_id``  ``ring_in_*`` driven by     ``ring_out_*`` drives
======  ================  ==========================  ==========================
0       ``4'd0``          Ring master                 Pipe 1
1       ``4'd1``          Pipe 0                      Pipe 2
2       ``4'd2``          Pipe 1                      Pipe 3
3       ``4'd3``          Pipe 2                      Ring master
======  ================  ==========================  ==========================

Each hop joins ``ring_out_valid`` and ``ring_out_data[7:0]`` of one instance
to ``ring_in_valid`` and ``ring_in_data[7:0]`` of the next, whose
``ring_in_ready`` drives ``ring_out_ready`` back. The ring ports have no
synchroniser, so all four instances and the ring master run on one
``clk_ring``.

The ring carries frames of six bytes (gpm_preselector interface
specification, section 6). A node takes a whole frame in before it sends it
on. It executes a frame whose ``done`` bit is 0 and whose node byte matches
its address, and passes every other frame on unchanged within 8 ``clk_ring``
cycles of its last byte while ``ring_out_ready`` is high. An executed frame
leaves with ``done`` set, so the nodes after it ignore it. Only bits [3:0] of
the node byte are decoded, so no other node on the same ring may use an
address whose low four bits are those of an instance. Register 8
(``RING_STATUS``) returns ``ring_node_id`` in bits [7:4], which confirms each
tie after power-up.

2 Resets
========

Each domain has its own active-low reset, as the following table gives.

==============  ============  ========================================================================
Reset           Domain        Clears
==============  ============  ========================================================================
``rst_core_n``  ``clk_core``  Core state, work in flight, a BIST session and its status, sticky errors
``rst_ring_n``  ``clk_ring``  Ring node, its frame in progress and its request to the core
==============  ============  ========================================================================

A reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. The ready and valid outputs of the domain
fall as soon as its reset falls, and return two edges of its clock after the
release at the earliest. The functional flops take the synchronised reset as
a synchronous reset, because the kit's scan flop has no asynchronous one. Each
reset must therefore be held low across at least one rising edge of its own
clock with that clock running. The testbench uses pulses of about 10
``clk_core`` cycles and of one to three ``clk_ring`` cycles.

Both resets are asserted at power-up with both clocks running. They are
independent and can be released in either order, and the top level observes
the following rules.

* Before the first access to a core register, the ring master reads
  ``RING_STATUS`` until bit 0 (core in reset) is 0. A core register frame
  that arrives while the core is in reset is answered with ``err`` set.
* The CU request sender and the prediction sender of the pipe are reset
  with ``rst_core_n``, because the block then takes the next request as the
  first CU of the next CTU and the next prediction beat as the start of a
  pair. Frame fetch needs no reset, since source beats are discarded until
  one arrives with ``src_tag`` high.
* Result beats cut off by a core reset are not resent, so mode decision
  drops an incomplete set of eight beats.

A ring reset alone leaves the core running, a BIST session included. A core
reset alone aborts a session and clears its status. In functional use
``test_mode`` is 0, because with ``test_mode`` at 1 the reset ports drive the
domain resets directly, without the synchronisers.

3 Clocks
========

The block has two clocks, asynchronous to each other, as the following table
gives.

============  ==========  ===================================  ==========================
Clock         Pin         Period                               Domain
============  ==========  ===================================  ==========================
``clk_core``  West, M4    943 ps (func, mbist), 10 ns (shift)  All but the ring node
``clk_ring``  West, M4    10 ns                                Ring node, scan chain 15
============  ==========  ===================================  ==========================

Both clocks are timed with an uncertainty of 30 ps for setup and 8 ps for
hold. Every crossing between them lies inside the block, in the four-phase
register handshake, so the top level needs no phase relation between the two.

``clk_core`` drives one balanced tree over the core registers and the SRAMs,
and ``clk_ring`` a small tree of its own. The port budgets of section 4 are
counted from the mean clock arrival at the block's registers. The top level
must therefore deliver each clock to the instance pin earlier than to its own
registers facing the instance, by the mean insertion delay of the block. The
insertion delays are given in the following table, with the values that the
hand-off SDC (``views/gpm_preselector_func.sdc``, written by ``make views``
from the routed database) sets as clock latency, SS as its maximum and FF as
its minimum. They are measured from the clock pin, with no driving cell, to
the mean clock pin of the block's registers (run r13).

============  ===========  ===========  ===========  ==========================
Clock         SS (ps)      TT (ps)      FF (ps)      Spread at SS (ps)
============  ===========  ===========  ===========  ==========================
``clk_core``  301.0        231.1        190.4        279.7 to 324.7
``clk_ring``  73.4         56.9         47.7         69.4 to 77.8
============  ===========  ===========  ===========  ==========================

The registers behind the ``clk_core`` ports are clocked within 30 ps of the
mean, as the specification requires. Run r13 measured 24.2 ps at SS,
21.2 ps at TT and 20.3 ps at FF.

4 Port budgets
==============

A port budget is the part of the period that lies outside the block, counted
from the mean clock arrival at the block's registers. For an input it is the
latest arrival at the pin. For an output it is the time that the top level
needs from the pin to its capturing register, setup included. Hold at every
port is checked with 0 ps outside the block. The budgets as delivered are
given in the following table.

=============  ==================================================  ============  ==============  ========
Interface      Ports                                               Clock         func, mbist     shift
=============  ==================================================  ============  ==============  ========
Source         ``src_*``                                           ``clk_core``  470 ps          4,000 ps
CU request     ``cu_*``                                            ``clk_core``  425 ps          4,000 ps
Prediction     ``pred_*``                                          ``clk_core``  330 ps          4,000 ps
Result         ``res_*``                                           ``clk_core``  425 ps          4,000 ps
Test           ``scan_en``, ``test_mode``, chains 0 to 14          ``clk_core``  377.2 ps (40%)  4,000 ps
Ring           ``ring_*``                                          ``clk_ring``  4,000 ps        4,000 ps
Chain 15       ``scan_in[15]``, ``scan_out[15]``                   ``clk_ring``  4,000 ps        4,000 ps
=============  ==================================================  ============  ==============  ========

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a load
of 10 fF. A weaker driver or a larger load at the top level must be timed
again against the instance. The reset ports have no budget. Each is bounded
to 943 ps inside the block, up to its synchroniser.

A ring hop joins two instances directly. The budgets leave each instance up
to 6,000 ps of its own, which together exceed the period, so the hop is timed
at the top level as a ``clk_ring`` path between the two instances, with their
hand-off timing models.

5 Pins
======

Signal pins are 0.024 um wide and 0.4 um deep, on the routing tracks. Each
group is spread over its span in the dictionary order of the port names,
northwards on the west edge and eastwards on the others. The groups are given
in the following table, with the pin centres of run r13.

=============  =====  =====================  ==========================================  =====
Edge           Layer  Span (um)              Ports                                       Pins
=============  =====  =====================  ==========================================  =====
West, lower    M4     y 91.212 to 113.052    ``clk_core``, ``rst_core_n``, ``src_*``     165
West, upper    M4     y 162.492 to 180.780   ``clk_ring``, ``cu_*``, ``ring_*``,         86
                                             ``rst_ring_n``, ``scan_*``, ``test_mode``
Notch          M5     x 154.860 to 254.364   ``pred_*``                                  171
South          M5     x 67.548 to 151.740    ``res_*``                                   66
=============  =====  =====================  ==========================================  =====

The lower west group lies between the source array and the gradient map,
and the upper one above the gradient map. The ``pred_`` pins lie on the notch
edge at y = 100.44 um and face motion compensation. The supply pins are on M9
(section 6). The full pin order, with the position and layer of every pin, is
generated from the routed database into ``views/gpm_preselector_pins.csv`` by
``make views``, and ``make pins-check`` holds it to the port table of the
interface specification. The ports are given by bus in the following table,
in the order of the pin order (counter-clockwise from the southwest corner),
as ``scripts/pin_table.py`` writes it from that file. A position is the pin
centre along its edge.

==================  =========  ====  =====  =====  ======================
Port                Direction  Pins  Edge   Layer  Position (um)
==================  =========  ====  =====  =====  ======================
``res_data``        output     64    south  M5     x = 67.548 to 149.148
``res_ready``       input      1     south  M5     x = 150.444
``res_valid``       output     1     south  M5     x = 151.740
``pred_valid``      input      1     notch  M5     x = 254.364
``pred_tag``        input      9     notch  M5     x = 249.084 to 253.788
``pred_ready``      output     1     notch  M5     x = 248.508
``pred_data``       input      160   notch  M5     x = 154.860 to 247.932
``test_mode``       input      1     west   M4     y = 180.780
``scan_out``        output     16    west   M4     y = 177.324 to 180.588
``scan_in``         input      16    west   M4     y = 173.916 to 177.132
``scan_en``         input      1     west   M4     y = 173.676
``rst_ring_n``      input      1     west   M4     y = 173.484
``ring_out_valid``  output     1     west   M4     y = 173.244
``ring_out_ready``  input      1     west   M4     y = 173.052
``ring_out_data``   output     8     west   M4     y = 171.324 to 172.812
``ring_node_id``    input      4     west   M4     y = 170.460 to 171.084
``ring_in_valid``   input      1     west   M4     y = 170.220
``ring_in_ready``   output     1     west   M4     y = 170.028
``ring_in_data``    input      8     west   M4     y = 168.300 to 169.788
``cu_valid``        input      1     west   M4     y = 168.060
``cu_ready``        output     1     west   M4     y = 167.868
``cu_data``         input      24    west   M4     y = 162.684 to 167.628
``clk_ring``        input      1     west   M4     y = 162.492
``src_valid``       input      1     west   M4     y = 113.052
``src_tag``         input      1     west   M4     y = 112.956
``src_ready``       output     1     west   M4     y = 112.812
``src_data``        input      160   west   M4     y = 91.452 to 112.668
``rst_core_n``      input      1     west   M4     y = 91.356
``clk_core``        input      1     west   M4     y = 91.212
==================  =========  ====  =====  =====  ======================


6 Power grid
============

The block's grid rises from the M1 and M2 rails through M5 and M6 straps and
via stacks on M7 to a horizontal M8 mesh of 0.544 um straps, one of each
rail every 5.4 um, and to vertical M9 straps 1.6 um wide at a 21.6 um pitch, which are
the block's supply pins.

The M9 straps come in twelve pairs, k = 0 to 11. The ``VSS`` strap of pair k
is centred at x = 3.08 + 21.6 k um, which puts the first one 2.0 um east of
the west core edge, and the ``VDD`` strap 3.2 um east of it at
x = 6.28 + 21.6 k um. The seven pairs west of the notch run from
y = 1.071 um to 180.909 um, and the five pairs under the notch stop at
y = 99.44 um, 1 um short of the notch edge. These positions are those of the
layout of run r13.

The top level joins the block only on M9, as follows.

* The top's M9 straps over an instance lie on the block's M9 pins, net for
  net, 1.6 um wide at a 21.6 um pitch, and carry on beyond the instance to
  the top's own mesh.
* The top's M8 mesh does not cross the L, since the block's own M8 straps
  fill it. The top's M8 meets its M9 outside the L and in the notch.
* An instance mirrored about its vertical axis (MY or R180) keeps the strap
  pitch, but ``VDD`` then lies west of ``VSS`` in each pair. The top's M9
  pattern must follow the orientation of each instance.

The notch carries no shape of the block and is left open on every layer, M8
and M9 included. Over the L the abstract obstructs M1 to M7, less a keep-out
round each signal pin, and M8 over the block's straps. On M9 the block has
only its supply pins.

7 MBIST
=======

BIST runs March C- on all 24 memories of an instance in parallel at
``clk_core``, and is controlled through the core registers over the ring. The
registers used are given in the following table.

=====  =================  ======  ==============================================================
Addr   Name               Access  Fields
=====  =================  ======  ==============================================================
1      ``CONTROL``        R/W     [0] ``start``, [1] ``credit_off``
2      ``MBIST_STATUS``   R       [0] pending, [1] busy, [2] done, [3] pass, [4] fail,
                                  [12:8] first failing memory
3      ``MBIST_FAILMAP``  R       [23:0] one bit for each memory
8      ``RING_STATUS``    R       [0] core in reset, [7:4] ``ring_node_id``
=====  =================  ======  ==============================================================

A session on instance ``n`` takes the frames in the following table, in byte
order from byte 0 and in hexadecimal. The answers carry ``done`` (bit 6 of
byte 1), and a read returns its data least significant byte first.

====  ===========================  ===========================  ======================================
Step  Frame sent                   Answer                       Action
====  ===========================  ===========================  ======================================
1     ``n 08 00 00 00 00``         ``n 48 ss 00 00 00``         Repeat until bit 0 of ``ss`` is 0
2     ``n 81 cc 00 00 00``         ``n C1 cc 00 00 00``         Start is pending
3     ``n 02 00 00 00 00``         ``n 42`` and the status      Repeat until bit 2 (done) is 1
4     ``n 03 00 00 00 00``         ``n 43`` and the map         Read when the status shows fail
====  ===========================  ===========================  ======================================

In release 1.2 every write to ``CONTROL`` also loads ``credit_off`` from
bit 1, which turns the runner-up credit of the vote off (gpm_preselector
interface specification, section 6.2). A start frame must therefore carry
the bit at its current value, ``cc`` = ``01`` with the credit on and ``03``
with it off. A start frame of ``01`` turns the credit back on. Software
keeps its own copy of the bit or reads ``CONTROL`` before the start, and
writes the bit again after a core reset, which clears it. Release 1.1
ignores bit 1 and reads ``CONTROL`` as 0, so the same frames serve both
releases. ``ID`` is the same in both, and writing bit 1 and reading it back
tells them apart.

An answer with ``err`` (bit 5 of byte 1) set means that the core was in
reset and that the frame had no effect (gpm_preselector interface
specification, section 6.3), so the frame can be sent again once
``RING_STATUS`` shows the core out of reset. A clean session ends with ``MBIST_STATUS`` at ``0x0000000C`` (done,
pass) and a map of 0, and a failing one with ``0x14`` in the low byte (done,
fail). The results hold until the next start write or core reset. A start
written while a session is pending or running is ignored.

The start waits until the instance has finished its accepted work, and
``src_ready``, ``cu_ready`` and ``pred_ready`` stay low while BIST runs. On an
idle instance the specification allows 8,000 ``clk_core`` cycles from the
start write to a status read that shows done. The testbench took 2,789 cycles
in run r13 (about 2.63 us), from the first byte of the start write to the end
of the read that showed done, with reads sent back to back. The four
instances have controllers of their own and can run at the same time.

The first failing memory is the lowest index among those that fail in the
first failing compare cycle, and the map holds every memory that failed. The
index names a macro as the following table gives. Every instance path lies
under ``u_mem_array`` and ends in ``.u_ram``.

=========  ===================  ================================  ===================
Index      Memory               Instances                         Cell
=========  ===================  ================================  ===================
0 to 4     Source slot 0        ``u_src0_m0`` to ``u_src0_m4``    ``fakeram7_256x32``
5 to 9     Source slot 1        ``u_src1_m0`` to ``u_src1_m4``    ``fakeram7_256x32``
10 to 14   Prediction cand. 0   ``u_pred0_m0`` to ``u_pred0_m4``  ``fakeram7_256x32``
15 to 19   Prediction cand. 1   ``u_pred1_m0`` to ``u_pred1_m4``  ``fakeram7_256x32``
20, 21     Gradient slot 0      ``u_grad0_m0``, ``u_grad0_m1``    ``fakeram7_128x64``
22, 23     Gradient slot 1      ``u_grad1_m0``, ``u_grad1_m1``    ``fakeram7_128x64``
=========  ===================  ================================  ===================

Within a group of five, macro ``m`` holds bits ``32*m +: 32`` of the data word.

8 Scan
======

The block has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by placement. Chains 0 to 14 hold the ``clk_core`` flops and chain
15 the ``clk_ring`` flops. The chains exist only in the netlist from layout,
since the RTL ties ``scan_out`` low. The chains of run r13 are given in the
following table.

=========  ============  ================  =================
Chain      Clock         Flops (run r13)   Output polarity
=========  ============  ================  =================
0 to 13    ``clk_core``  785 each          Inverted
14         ``clk_core``  772               True
15         ``clk_ring``  67                Inverted
=========  ============  ================  =================

The scan flop ``SDFHx1_ASAP7_75t_R`` has only an inverted output, so a chain
of odd length delivers the complement of what was shifted in. The
specification allows at most 800 flops in a chain. The lengths follow the
placement, so the release run may change them. The controls are set as the
following table gives.

============  =============  ===========  ==============================  =========================
Mode          ``test_mode``  ``scan_en``  ``clk_core``, ``clk_ring``      Resets
============  =============  ===========  ==============================  =========================
func, mbist   0              0            943 ps, 10 ns                   Through the synchronisers
shift         1              1            10 ns, 10 ns                    Held high by the tester
============  =============  ===========  ==============================  =========================

``scan_en`` is also the test enable of the coarse clock gates, so every flop
is clocked during shift. The scan check of run r13 simulated shift alone on
the final netlist, and all 16 chains shifted their length with the polarity
above. Capture and the reset path in ``test_mode`` were not simulated.

9 Power and IR drop
===================

The specification allows a static drop of 3% on each rail. The drop in the
block, computed from its M9 pins inward, adds to the drop in the top's grid
and bumps, so the limit is shared between the two levels. The block keeps
its own drop within 1.5% per rail in func and mbist, so that the top level
has at least 1.5% for its grid and bumps (gpm_preselector specification,
section 6.3). The power of one instance, its own drop and the share left to
the top are given in the following table. All figures rest on the
typical-only SRAM view, and the mbist figures also on estimated activity,
so all of them are estimates.

=====  =========  ======================  ==================================  ====================
Mode   Power      Drop in the block       Left to the top (0.70 V supply)     Source, run r13
=====  =========  ======================  ==================================  ====================
func   148.6 mW   0.85% VDD, 0.94% VSS    2.15% VDD, 2.06% VSS                Sign-off power, ir
mbist  81.4 mW    0.62% VDD, 0.76% VSS    2.38% VDD, 2.24% VSS                Own check at TT
=====  =========  ======================  ==================================  ====================

In func the worst drop lies in the gradient-map macros on the west edge,
``u_grad0_m1`` on VDD and ``u_grad1_m1`` on VSS, and in mbist at the clock
buffers beside them. The pictures of the mbist drop on M1 are
``runs/r13_ir_mbist_vdd.png`` and ``runs/r13_ir_mbist_vss.png``.

The func figure is high by about 72 mW. Sign-off adds the specified full-rate
macro power (1.5 mW for each ``fakeram7_256x32``, 2.0 mW for each
``fakeram7_128x64``, 38 mW in all) to the 71.6 mW that the macros' Liberty
already gives. One instance at full rate therefore draws about 77 mW in func
(estimate), and the drop computed from 148.6 mW is high for the same reason.
The func power is taken on the workload of the testbench.

The top's grid must hold its drop from the bumps to the M9 pins of each
instance within 1.5% of the supply on each rail, the share that the block
leaves it, and in no case beyond 2.06% on VSS and 2.15% on VDD, the smaller
of the two modes' remainders.

10 Spare cells
==============

The block carries 1,570 spare cells in 68 islands, so that a functional
change after the masks can be made in metal alone (gpm_preselector
specification, sections 6.5 and 6.6). ``views/gpm_preselector_spares.csv``
lists each spare with its cell, the lower-left corner of its placement and
its island, and ``runs/r13_spares.png`` shows the islands. From release 1.2
the map has two more columns. ``use`` is ``free`` or the function that the
spare serves (``and2``, ``ao22``, ``nand2``, ``inv``, ``buf``, ``dff`` or
``ring_dff``),
and ``register`` names the register that the spare gates or feeds. Every
island holds the same mix, and the three islands by the ring node add two
``clk_ring`` flops.

Free gates have their inputs tied and their output open. The tie cells drive
the island's tied inputs, and a free flop has D tied low and hangs on a leaf
of its clock. The spares by kind are given in the following table, with the
cells that releases 1.2 and 1.3 took and those left free in the map of
release 1.3.

===============================  ======  ===========  ===========  =====
Cell (LVT)                       Placed  Release 1.2  Release 1.3  Free
===============================  ======  ===========  ===========  =====
``INVx2``                        136     1            1            134
``INVx4``                        136     2            0            134
``BUFx2``                        68      0            0            68
``BUFx4``                        68      1            0            67
``NAND2x1``                      136     3            1            132
``NOR2x1``                       136     0            0            136
``AND2x2``                       68      10           1            57
``OR2x2``                        68      0            0            68
``AOI22x1``                      68      0            0            68
``OAI21x1``                      68      0            0            68
``XOR2x1``                       68      0            0            68
``AO22x1``                       68      10           0            58
``HB1xp67``                      68      0            0            68
``HB2xp67``                      68      0            0            68
``DFFHQNx1`` on ``clk_core``     136     1            0            135
``DFFHQNx1`` on ``clk_ring``     6       0            2            4
``TIELOx1``                      136     \-           \-           136
``TIEHIx1``                      68      \-           \-           68
All                              1,570   28           5            1,537
===============================  ======  ===========  ===========  =====

Each island is counted with the unit that owns most of the cells within
10 um of it, as the following table gives.

================  =======  =====
Unit region       Islands  Cells
================  =======  =====
``u_refine``      27       621
``u_vote``        22       510
``u_ingest``      7        161
``u_pair_load``   4        92
``u_mem_array``   2        46
``u_result``      2        46
``u_scheduler``   2        46
``u_ring_node``   1        25
``u_ring_reset``  1        23
================  =======  =====

A metal-only change disconnects a spare's inputs from its tie cell and
connects them, and its output, to the nets of the change. Gates, tie cells
and their nets are dont_touch in the database. A spare flop keeps its clock
leaf, so the tree does not change, and its D is taken off the tie cell. The
two delay cells of each island mend the hold that a reroute moves. The
change must leave every other wire in place, and the frozen check of its
own sign-off configuration holds the base layers, pins, outline and the
masks from V5 upwards to release 1.1.

10.1 Release 1.2
----------------

Release 1.2 adds the stored bit ``credit_off`` (gpm_preselector interface
specification, section 6.2) on 28 spares, and no cell is added or moved
(run r16, gpm_preselector releases, section 3). Release 1.3 keeps these
spares in the same functions.
The bit, its decode, its load and hold logic and its read-back into bit 1 of
the register response take 11 cells of islands 42 and 48, beside
``u_core_regs``. The flop is ``spare_42_dff_1`` on ``clk_core``. The
runner-up credit is gated by 16 AND functions at the D inputs of the
``mode_upper`` registers of both points of ``u_vote``, in islands 49, 50, 54
to 57, 63 and 64, and one ``BUFx4`` (``spare_55_buf_1``) drives them from
the flop. Eight of the 16 are ``AO22x1`` cells used as AND gates, with their
second input pair left tied low. No delay cell was needed, since the
rewired registers keep at least 68.1 ps of hold at FF and 122.4 ps of setup
at SS (flow extraction of run r16).

The change reroutes 81 nets on M2 to M4. Four of them had release 1.1
wires on M5, so release 1.2 changes nine masks (M1 to M5 and V1 to V4), and
every mask from V5 upwards is that of release 1.1. The abstract and the
pin order of release 1.2 equal those of release 1.1. Its hand-off
constraints give ``clk_ring`` a maximum latency of 73.5 ps against 73.4 ps,
since a rerouted net couples to the ring clock, and its timing models
differ from those of release 1.1 by at most 0.46 ps (run r16).

10.2 Release 1.3
----------------

Release 1.3 ages the ring request on five more spares (gpm_preselector
interface specification, section 6.3), and no cell is added or moved. It is
the block of run r17, which the release run r18 rebuilt equal
(gpm_preselector releases, section 4), and the top level integrates its
views under ``views/``. ``spare_54_ring_dff_1``
takes ``u_ring_node.hs_req`` and ``spare_54_ring_dff_0`` its output through
``spare_54_inv_1``, both on ``clk_ring``. ``spare_54_nand2_0`` combines the
request with the inverted second stage, and ``spare_62_and2_0`` ANDs that
with the inverted core-active sample before its five logic loads; the scan
chain keeps the sample itself. The two flops keep 16.4 ps and 61.3 ps of
hold at FF, and their D inputs more than 9 ns of setup at SS (flow
extraction of run r17).

The changes of releases 1.2 and 1.3 reroute 90 nets on M2 to M4 from
release 1.1, among them the four with release 1.1 wires on M5, so the
masks that change are M1 to M5 and V1 to V4, and every mask from V5
upwards is that of release 1.1. The
abstract, the pin order and the hand-off constraints of release 1.3 equal
those of release 1.2, and its timing models differ from those of release
1.2 by at most 2.24 ps (run r17).
