.. =============================================================================
.. plan.rst : specification, floorplan and clocking of the block
.. =============================================================================

=====================================
gpm_preselector specification
=====================================

1 Design
========

``gpm_preselector`` chooses, for each coding unit (CU) of a VVC encoder, the
four geometric partitioning (GPM) modes worth a full rate-distortion test,
and gives each a blended SATD cost against a pair of inter candidates in both
orders. The encoder SoC has four pipes with one instance in each. The block
is flat, in the ASAP7 kit, clocked at 1.06 GHz (943 ps), with 24 SRAM
macros, memory BIST and scan, on an L-shaped outline.

Source CTUs arrive as 4x4 blocks. Each block gives four gradient points,
whose angle is one of GPM's 20 angles. For each requested CU the points vote
into 64 bins, one for each GPM mode, the best four bins are ranked, and each
ranked mode is refined by weight mask, blend, residual and 8x8 Hadamard SATD.
The ports, formats and arithmetic are given in the gpm_preselector interface
specification, which this document does not repeat.

2 Units and pipeline
====================

The block contains the units in the following table. Each is one module in
its own file.

==============  ==========================================================
Unit            Function
==============  ==========================================================
``ingest``      Source port, source memory write, 2x2 gradients, slope
                test, gradient memory write, CTU slot filling
``scheduler``   CU request port, legality, CTU slot ownership, sequencing
                of vote, pair load, refine and result for each CU
``vote``        Point-to-mode rule, 64 bins of 20 bits, four votes a cycle
``rank``        Best four bins within 12 cycles of the last vote
``pair_load``   Prediction port, tag check, prediction memory write
``refine``      Weights, blend, residual, 4x4 Hadamard per quadrant,
                cross-quadrant butterfly, absolute sum, eight costs
``result``      Eight result beats per CU on the south port
``mem_array``   The 24 memory wrappers and their functional muxes
``mbist_ctrl``  March C- on all 24 memories in parallel
``core_regs``   Core registers and the core side of the ring handshake
``ring_node``   Register ring node on ``clk_ring``
==============  ==========================================================

The 8x8 transform is formed from 4x4 transforms, because the Hadamard matrix
of order 8 is ``[[H4, H4], [H4, -H4]]``. The 4x4 transform of each quadrant is
added with signs into four groups of 16 coefficient accumulators, so one
quadrant a cycle gives one 8x8 block every four cycles. The ``LANES``
parameter sets the sample lanes of the refine to 16 or 32, and any other
value stops elaboration. At 16 one quadrant of one order is processed a
cycle, and at 32 both orders of a quadrant from the same reads.

2.1 Cycle budget
----------------

The per-CU budget follows from the memory organisation. A pair load is two
candidates of ``w*h/16`` beats, the refine at 16 lanes is 4 modes by 2 orders
by ``w*h/16`` quadrant cycles (half that at 32 lanes), and the vote takes
``w*h/8`` cycles at two points a cycle. The prediction memories are
single-port and the refine reads both candidates every cycle, so a pair load
and a refine never overlap. A CU's occupancy is therefore its pair load plus
its refine, as the following table gives for 16 lanes and, in the last
column, for 32 lanes.

=====  =========  ======  =========  ===========  ===========
CU     Pair load  Refine  Occupancy  Vote + rank  At 32 lanes
=====  =========  ======  =========  ===========  ===========
64x64  512        2,048   2,560      524          1,536
32x32  128        512     640        140          384
16x16  32         128     160        44           96
8x8    8          32      40         20           24 (29)
=====  =========  ======  =========  ===========  ===========

At 16 lanes three depths of a CTU (one 64x64, four 32x32 and sixteen 16x16
CUs) occupy 7,680 cycles of the 8,192 available, so 512 cycles remain for up
to 21 CU handovers. A 64x64 CU has no slack at all. The handover therefore
leaves no idle prediction memory cycle: ``pred_ready`` opens so that the
first write reaches the memory in the cycle after the last refine read, and
the first refine read follows the last write directly. Vote and rank of a CU run during
the previous CU's refine and the CU's own pair load, so the refine waits only
for the rank.

At 32 lanes the three depths occupy 4,608 cycles. A stream of 8x8 CUs then
runs at about 29 cycles a CU (in parentheses above) rather than at its
occupancy of 24, because the vote of a CU starts only once the rank of the
CU before is out, so vote and rank set its pace.

At 3840x2160 and 60 frames per second a pipe receives 2,040 CTUs per frame,
or 122,400 CTUs a second, which at 1.06 GHz is 8,660 cycles per CTU. The
budget of 8,192 cycles leaves 5% for the frame's own gaps.

3 Memories
==========

All memories are the kit's fakeram7 macros, used where they lie, as the
following table gives.

===========  ======================  =====================================
Memory       Macros                  Organisation
===========  ======================  =====================================
Source       10 x fakeram7_256x32    2 CTU slots of 5 macros, one 4x4 block
                                     a 160-bit word
Prediction   10 x fakeram7_256x32    2 candidates of 5 macros, up to 64x64
Gradient     4 x fakeram7_128x64     2 CTU slots of 2 macros, one block's
                                     four points a 64-bit word
===========  ======================  =====================================

Every macro sits in a wrapper. The BIST input mux is ahead of the input
register next to the macro, so the register-to-macro path carries no mux.
Read data goes straight to a capture register, the first functional flop,
and the BIST comparator reads that register's output. A read request at the
wrapper input in cycle ``t`` gives data in cycle ``t + 3``.

4 Clocks, resets and modes
==========================

The clocks are given in the following table. They are asynchronous to each
other.

============  ===================================  ==============  ===========================
Clock         Period                               Uncertainty     Domain
============  ===================================  ==============  ===========================
``clk_core``  943 ps (func, mbist), 10 ns (shift)  30 ps / 8 ps    Everything but the ring node
``clk_ring``  10 ns                                30 ps / 8 ps    Ring node
============  ===================================  ==============  ===========================

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. Functional flops use the synchronised reset
as a synchronous reset, because the kit's scan flop has no asynchronous
reset. Only the synchroniser flops keep an asynchronous reset, and they stay
off the scan chains. In ``test_mode`` the reset ports replace the
synchronised resets.

All core registers seen from the ring are reached through one four-phase
level handshake. Its crossings are the request (synchroniser), the command
held under it, the acknowledge (synchroniser), the response held under it
and the core-active level (synchroniser). Each has a maximum delay of one
``clk_core`` period.

The modes are set by port case analysis and one register, as the following
table gives.

=========  =============  ===========  ============  ======================================
Mode       ``test_mode``  ``scan_en``  ``clk_core``  Notes
=========  =============  ===========  ============  ======================================
func       0              0            943 ps        Functional and BIST paths, no exception
                                                     on a macro path
shift      1              1            10 ns         Both clocks at 100 MHz from the tester
mbist      0              0            943 ps        BIST select held at 1
=========  =============  ===========  ============  ======================================

Coarse clock gates sit in a wrapper around ``ICGx1_ASAP7_75t_R``, one for
each idle register group of a unit, with the test enable on ``scan_en``.

4.1 Clock tree
--------------

``clk_core`` enters on the west edge beside the source pins and is built as
one balanced tree of BUFx12 buffers over all its registers, the three clock
gates included. The SRAM clock pins are left out while the tree is built,
because the tree builder would otherwise give them a macro tree of their
own, clocked well before the registers that feed their inputs, and the
50 ps input hold of the macros would then need many more delay cells. After
the tree each SRAM gets its own buffer at its clock pin, fed from two levels
above the leaf of its input registers, so that it is clocked within about
20 ps of the register mean. ``clk_ring`` has a small tree of its own. Clock
wires are estimated on M5, the layer of the trunk.

4.2 Hold margin
---------------

The block is handed off with at least 10 ps of hold slack at SS and FF in
every mode. Hold inside a block reads 4 to 6 ps worse in flat timing at the
top level than in the block alone, and a metal-only change after the masks
reroutes nets and can mend the hold that the reroute moves only with the
spare delay cells. Hold is repaired to 15 ps after the tree and to 18 ps
on the global-route wires. Detailed routing took hold at FF unevenly (run
r11: +14.1 ps after global route, +1.9 ps extracted). At the median
register endpoint it took 0.8 ps, but at the macro inputs 4 ps at the
median and up to 17.5 ps, and up to 15.6 ps at the blend registers, which
capture the prediction macros' read registers from another branch of the
tree. Those two groups are therefore repaired to 28 ps at global route,
through a larger hold uncertainty on their clock pins during the repair.
The engineering change on the routed block mends what is left to 12 ps by
threshold-voltage swaps. The macro
inputs need 50 ps of hold at every corner, which the same repair covers
with delay cells.

5 Test
======

Scan uses 16 chains of at most 800 flops each, 15 on ``clk_core`` and one on
``clk_ring``. Flops are swapped for ``SDFHx1_ASAP7_75t_R`` after synthesis
and stitched by location after global placement. That cell has only an
inverted output, so each chain segment inverts.

MBIST is started by a ring write and runs March C- (ten operations an
address) on all 24 memories in parallel. The 128-word memories take part
only on addresses below 128, so their elements keep March order.

6 Floorplan
===========

The outline is an L. Of a W by H bounding box the northeast corner, 0.4 W by
0.45 H, is the notch, which belongs to motion compensation. No cell, row,
wire or grid shape of this block lies in it, and every routing layer carries
a blockage over it.

6.1 Outline
-----------

The outline was frozen with the RTL and is fixed in the floorplan script.
It was sized so that the cells, counted with scan flops, and the macros fill
54% of the L core after synthesis, with H held at 181.98 um and W solved
from the core area. The figures below are those of the synthesis of run r09,
from which the frozen outline was derived.

=============================  ============  ====================================
Quantity                       Value         Source
=============================  ============  ====================================
Macro area                     8,467 um2     20 x 8.36 x 42.0 + 4 x 16.72 x 21.6
Cell area with scan flops      11,611 um2    Synthesis, flops at SDFHx1 size
Core margin                    1.08 um       Four rows
W                              255.744 um    Solved from the core area, rounded
                                             up to eight sites
H                              181.98 um     Fixed, see below
Notch                          102.276 x     0.4 W by 0.45 H, rounded to the site
                               81.54 um      and to two rows
Notch corner                   (153.468,     Inner corner of the L
                               100.44) um
Bounding box                   46,540 um2    W x H
Die area                       38,201 um2    L outline
L core                         37,260 um2    Starting utilization 53.9%
=============================  ============  ====================================

H is held and the area was taken from W. Below the notch edge, at 0.55 H =
100.44 um, the prediction array needs its input strip (8 um), two rows of
42 um macros and their halos, 96 um in all, so H may not fall below 176 um.
The notch edge, 102 um long, holds a row of five prediction macros (about
72 um with their channels). The floorplan check fails on any outline other
than the frozen one.

6.2 Macros
----------

The arrays follow the data flow. The macros are placed by script, found by
instance name, in R0 or MY only, because all fakeram7 pins lie on one edge
on M4. Mirrored neighbours share an 8 um pin-face channel, so that two 2 um
halos leave 4 um of rows for the wrapper registers, and backs stand 2 um
apart.

* The source array, two rows (one per CTU slot) of five macros, sits on the
  west edge next to the source pins.
* The prediction array, two rows (one per candidate) of five macros, sits
  under the notch edge with its outer pin faces turned west towards the
  refine lanes. An 8 um strip between the notch edge and the array holds the
  ``pred_`` input registers.
* The gradient map, two by two macros, sits on the west edge north of the
  source array, next to the vote.

The refine lanes are spread along the inside corner of the L, between the
two arrays, and the result registers sit at the south pins.

6.3 Pins and grid
-----------------

Pins are placed by edge: source, CU request, ring, scan, test, clock and
reset pins on the west edge, ``pred_`` on the inner horizontal edge of the
notch, and ``res_`` on the south edge. Signal pins are on M4 and M5.

Signals are routed on M1 to M7. The grid has M1 and M2 follow-pins, M5
straps at a 5.4 um pitch, M6 straps at 10.8 um, M7 only for via stacks, M8
straps 0.544 um wide at a 5.4 um pitch for each rail, and M9 straps 1.6 um
wide at a 21.6 um pitch, which are the block's supply pins. Each macro is
joined from its M4 supply pins through M5 straps of its own, which rise
through via stacks straight to the M8 mesh above the macro. The static drop
in ``mbist`` mode, with all 24 macros at their full-rate power, sets this
grid (run r07). With the macros fed only sideways along M6 the drop was 7.6%
on VDD, and with M5 straps at 10.8 um it was 3.0% on VSS at the clock
buffers, against the 3% allowed.

A via stack from M5 to M8 leaves pads on M6 and M7 as tall as the M8 strap
is wide, and M6 may be at most 0.64 um across (rule M6.W.2 of the kit's
deck). With 1.6 um M8 straps every stack broke that rule (run r09). The M8
straps are therefore 0.544 um wide, which also keeps the pad height off the
multiples of 64 nm that rule M6.W.3 forbids. Each connection from M5
upwards has its own cut pitch, so that the V5 to V8 arrays keep the deck's
cut spacing (45 nm on V6 and V7).

The block's own static drop is held to 1.5% per rail in ``func`` and
``mbist``, half of the specification's 3%, because the drops of the two
levels add and a top-level grid from bumps 50 um apart to the M9 pins reads
1.3% to 2.7% on its own. Sign-off's ``func`` figure counts the macros'
Liberty power beside the specified 1.5 and 2.0 mW, about 72 mW more than
the specification gives, and the share is judged on that figure as
counted. With one M8 strap of each rail every 10.8 um (run r11) the drop
was 2.13% on VSS in the 7.6 um strip of rows between the prediction macros
and the notch edge, which held a VDD strap but no VSS strap, so its cells
drew their ground along M6 from the west part. It was 1.57% on VDD at the
gradient-map macros, whose current rises through the via stacks from
their M5 straps to the M8 straps that cross them, and the via cuts make
most of that drop. Each rail now has an M8 strap every 5.4 um, so every
strip of rows taller than 6 um holds a strap of both rails and every macro
has twice the stacks.

6.4 Routing, fill and layout
----------------------------

Global routing keeps spare capacity on the lower layers for pin access under
the dense refine logic: M2 is derated by 45%, M3 by 35% and M4 to M7 by 20%.
Clock nets are routed on M4 to M7. Setup and hold are repaired once more on
the global-route wires before detailed routing.

Every row is filled with ``FILLER`` cells ahead of detailed routing, so that
the router sees their rails. Decap cells are not used, since their M1 can
break spacing to signal wires. The router runs on M2 to M7.

Timing on the routed block is judged on extracted parasitics of the kit's
single extraction corner, read at SS and FF. Setup, hold or slew that is
missed there is repaired on the routed database by a scripted engineering
change that swaps cells between threshold voltages. Their layouts share
footprint and pins, so no wire changes (run r09). The parasitics for it are
extracted in a session that does not save the database, because extraction
drops the router's patches.

The GDS is streamed from the routed DEF with the platform's layer map, and
the standard cells are kept as instances of the kit's own layouts. The
fakeram7 macros have no layout in the kit, so they stay empty cells in the
GDS, and the decks check them at their pins.

6.5 Spare cells
---------------

The block carries spare cells, so that a functional change after the masks
can be made in metal alone. They stand in islands of 23 cells on a staggered
lattice of 20 um over the rows, placed after global placement and before
the tree and legalised with the rest. Rows that the lattice leaves more than
14 um from an island, along macros and edges, get islands of their own.
The 8 um pin channels between facing macros are kept for the macros' pin
wiring and get none. The floorplan check holds every other row within 15 um
of an island.

Each island holds the cells in the following table, all LVT, the flavour of
the flops and clock buffers.

==========================  =====  ==============================================
Cell                        Count  Use
==========================  =====  ==============================================
``INVx2``, ``INVx4``        2 + 2  Inversion, and an AND from a NAND2
``BUFx2``, ``BUFx4``        1 + 1  Repeaters on a long change net
``NAND2x1``, ``NOR2x1``     2 + 2  Two-input functions
``AND2x2``, ``OR2x2``       1 + 1  Two-input functions
``AOI22x1``, ``OAI21x1``    1 + 1  Complex gates
``XOR2x1``, ``AO22x1``      1 + 1  Parity and two-input selection
``HB1xp67``, ``HB2xp67``    1 + 1  Hold repair of rerouted nets
``TIELOx1``, ``TIEHIx1``    2 + 1  Tie-off of every spare input
``DFFHQNx1``                2      Storage on ``clk_core``
==========================  =====  ==============================================

The islands nearest the registers of ``u_ring_node`` also hold two
``DFFHQNx1`` on ``clk_ring``. Every gate input is tied to the island's tie
cells, at most 16 loads a tie cell, and every output is open. Gates, tie
cells and their nets are dont_touch, so that no repair sizes or removes
them. The flops have D tied low and stay off the scan chains. Their clock
pins are taken off while the tree is built, because as sinks they doubled
the hold buffers, and each is then hung on the nearest leaf of its own
clock, so that a change uses them without moving a tree cell. Spare cells
are named ``spare_<island>_<kind>_<n>``.

6.6 Metal-only change
---------------------

A functional change after the masks is made on the final database of the
signed-off release, with the spare cells of section 6.5 and metal alone. The
RTL and flow scripts of that release stay as they are, so that the build
recreates its database. The RTL, model and testbench changes are a patch,
which the build applies to a copy of the sources. The patched RTL is the
reference of the equivalence and rtl checks, and the patched testbench
carries the change's own tests.

The change takes its spares from a committed plan, which names the spare
of each step in order. The plan is written once by the same script, taking
the nearest free spare of each kind, and is then committed, so that every
rebuild uses the same cells. The nets that the change joins are found from
the registers of the release by the kind of cell that drives them. Every
net whose pins change loses its wires, a tie net that loses a load
included.

The router rips up neighbouring wires and clock trunks when it routes nets
on a routed database, whatever their wire type. The changed nets are
therefore routed in a scratch session read from the edited DEF, in which
the wires of every other net become placement obstructions of the same
rectangles (each via as its metal and cut boxes) and the net is marked
special, so that neither router takes it up. Obstructions and not special
wiring hold the other nets, because the router checks the corner spacing of
its wires against obstructions but not against the special wiring of a
signal net (run r14: 30 corner-spacing markers at sign-off with special
wiring, run r15: none with obstructions). An obstruction rectangle stands
alone, so a via box inside a held wire shows corners that the wire does not
have, and the router keeps its wires from those too: the rule is kept with
a little margin, never broken. The scratch session starts from DEF because
the same conversion on a database read from ``.odb`` crashes. The changed
nets are routed on M2 to M4, global and then detailed, round the keep-outs
of a committed list (below). Their wires are then rebuilt in the edited
database, so every other object keeps the state of the release. A database
read back from a spliced DEF is not used, because the timing models written
from it moved the clock tree arcs and the clock latency of the hand-off
constraints (run r14).

The changed nets never reach above M4, but a net that they replace can have
its released wires on M5, reached through V4. The masks from V5 upwards,
the supply grid on M8 and M9 included, must stay those of the release. The
frozen check of the change's own sign-off configuration holds V5, M6, V6,
M7, V7, M8, V8 and M9 to the release database, together with the ports,
pins, pin order, outline, base layers and clock tree.

The stage stops on any of the conditions in the following table. A final
database that fails the last comparison is deleted.

======  ====================================================================
Step    Stops when
======  ====================================================================
Edit    A spare of the plan is missing or in use, a spare lies more than
        40 um from its loads, or a register or net traced from the release
        is missing or driven by another kind of cell
Route   A changed net is missing or still wired, a net with two or more
        pins is left unrouted, a router marker remains, or the keep-out
        list is missing or has an unread line
Splice  A changed net has other pins after routing, or any other net
        carries routed wiring in the scratch session
Final   Against the release DEF, a cell (fill included) is added, removed,
        moved or resized, the supply wiring differs, any other net differs,
        or a changed net differs from its scratch routing
======  ====================================================================

After the stage, ``make eco-markers`` runs the router's own check in the
window of the change, with every net regular wiring again, and fails on any
marker that release 1.1 does not have there. The router's last pass can
leave a few such places after a report of 0 markers (run r15). ``make
eco-keepouts`` writes each of them, 10 nm wider on every side, to the
committed keep-out list (``eco/release_1_3_keepouts.csv``), and the next
route starts with an obstruction on its layer there. Like the spare plan,
the list is written once and committed, so that every rebuild routes the
same way.

The list of release 1.2 holds three keep-outs. Two come from the two
corner-spacing markers on M3 that run r15 left. The other four markers of
r15 were end-of-line markers of one net alone, on a 54 nm M2 wire between
a VIA12 at a spare's pin and a VIA23. The same check gives 254
end-of-line markers of one net alone in the window on release 1.1 (135 on
M2), and the sign-off DRC passes both databases in the windows that it
judges. Keep-outs on M2 at those markers touched the VIA12 at
the pin and left the router at two spacing markers after 17 passes (run
r15), so the third keep-out closes the M3 track of the VIA23 instead, and
the route takes the pin from the other side (run r16: no new marker).
The list of release 1.3, whose route carries both changes, adds two marker
boxes of the same kind of pattern: a 39 nm M3 stub between a VIA23 and a
VIA34 of one tie net, and end-of-line markers of one net on M4 (run r17:
no new marker).

The change keeps at least 6 ps of hold at SS and FF in every mode, which
covers what flat timing at the top level costs (section 4.2). A
threshold-voltage swap would change the base layers, so an endpoint that
the reroute took below 6 ps could be mended only with the spare delay cells
(``HB1xp67``, ``HB2xp67``) of a nearby island. The stage has no such step,
since the rewired registers keep at least 69.8 ps at FF (run r14), and the
two flops of release 1.3 at least 16.4 ps (run r17). Setup
must stay at or above 0 ps at SS in every mode.
