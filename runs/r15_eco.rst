.. =============================================================================
.. r15_eco.rst : release 1.2 ECO, held nets as obstructions
.. =============================================================================

===================================================
r15: release 1.2 ECO with held nets as obstructions
===================================================

1 Cause
=======

In run r14 the routing and drc checks of the ECO configuration failed on 30
corner-spacing markers (6 on M2, 24 on M3) between changed and held nets,
while the scratch router had ended with none. The router's own check was
run in one box (50 to 58 um by 117 to 123 um) on two DEFs of the same
wiring:

::

  scratch DEF, held nets as special wiring (6_2_route.def)   0 markers
  final DEF, every net regular wiring (6_final.def)          2 markers
    Corner Spacing  _000088_ _004351_   (53.6220, 120.0160) - (53.6400, 120.0190) on M3
    Corner Spacing  _000054_ net7449    (51.8580, 120.7490) - (51.8760, 120.7630) on M3

The geometry is the same in both: the via enclosure of ``_004351_`` ends at
120.019 um and the end patch of the changed net ``_000088_`` at 120.016 um,
on neighbouring M3 tracks 18 nm apart, so the corners are 18.2 nm apart
against the 20 nm of the rule. The router does not check corner spacing
against the special wiring of a signal net. With the held wires turned into
placement obstructions of the same rectangles, the same check in the same
box gave 8 markers, the one above among them, so the router sees those
corners there.

2 Change
========

``flow/eco_route.tcl`` now turns the wires of every held net into
obstructions (each via as its metal and cut boxes) and marks the net
special, with no wires, so that neither router takes it up. Everything
else in the stage is as in r14: the same edit and spares, the changed nets
routed on M2 to M4, and their wires rebuilt in the edited release 1.1
database. An obstruction rectangle stands alone, so a via box inside a held
wire shows corners that the merged wire does not have; the router then
keeps its wires a little further from held metal than the rule needs,
never nearer.

The development build of this run (``make eco`` at 6 threads, 13 min 21 s,
28.3 GB peak) logged:

::

  eco_route: 92548 nets held as 3544998 obstructions, 81 nets to route
  [INFO GRT-0018] Total wirelength: 1878 um
  [INFO DRT-0199]   Number of violations = 371.
  ...                                        16, 6, 3, 2, 2
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1669 um.
  Total number of vias = 2417.
  eco_route: 0 router markers

``signoff run signoff/gpm_preselector_eco.toml --only routing,drc,frozen``
on that database passed every item of the three checks (excerpt in
``runs/r15_signoff.txt``): 0 routing violations, 0 shorts, 0 opens, 0 deck
markers in the judged rules, and the frozen check 14 of 14 with 0 cells
added, moved, resized or removed and 81 nets rerouted. The two checks
failed only on their pending rows, which then held nothing, and the rows
``gpm_preselector-eco:routing`` and ``gpm_preselector-eco:drc`` were
removed from ``signoff/pending``.

3 Router-checker markers
========================

``make eco-markers`` on the same database gave 367 markers in the window of
the change against 361 on release 1.1, 6 of them new, against 40 in r14
(``runs/r15_markers.txt``):

* corner spacing on M3 between ``eco_u_vote_u_point_b_u_runner_mode_upper_7__d``
  and ``_078560_`` at 95.742 um, 153.257 um;
* corner spacing on M3 between ``spare_56_tiehi_0_net`` and ``net8705`` at
  95.742 um, 150.989 um;
* four end-of-line markers of ``spare_42_tiehi_0_net`` alone, on M2 from
  54.257 to 54.283 um at 111.690 to 111.708 um. That span lies inside one
  straight wire of the net, from its via at 54.243 um to its via at
  54.297 um, with no other net named.

The same check on the scratch database, with the held nets as obstructions,
also marks them, so the router's last pass leaves them after its own report
of 0. Sign-off's routing and drc checks pass the database. The own check
fails, and its row in ``signoff/pending`` stays with these figures.

``make eco-keepouts`` writes such markers, 10 nm wider on every side, to
the keep-out list ``eco/release_1_2_keepouts.csv``, which the route reads
before it starts. With keep-outs at all six (five rectangles), the router
stayed at 2 M2 metal-spacing markers from its 10th to its 17th pass, and
the run was stopped. The M2 keep-out of ``spare_42_tiehi_0_net`` reaches the
M2 enclosure of the net's via at 54.243 um (54.229 to 54.257 um), which the
router kept.

A second trial kept only the two M3 keep-outs (``make eco
ECO_KEEPOUTS=...`` with a list outside the repository). The router ended
with 0 markers after nine passes, and ``make eco-markers`` then gave 365
markers against 361, the 4 end-of-line markers of ``spare_42_tiehi_0_net``
alone; the two corner-spacing markers were gone and no other was new:

::

  FIGURE eco_markers_base 361
  FIGURE eco_markers_final 365
  FIGURE eco_markers_new 4
  new marker: Lef58EolKeepOut, net:spare_42_tiehi_0_net, (54.2570, 111.6900) - (54.2830, 111.6900) on Layer M2
  new marker: Lef58EolKeepOut, net:spare_42_tiehi_0_net, (54.2570, 111.6900) - (54.2830, 111.7080) on Layer M2
  new marker: Lef58EolKeepOut, net:spare_42_tiehi_0_net, (54.2570, 111.7080) - (54.2830, 111.7080) on Layer M2
  new marker: Lef58SpacingEndOfLine, net:spare_42_tiehi_0_net, (54.2570, 111.6900) - (54.2830, 111.7080) on Layer M2

The four markers name one net and lie between the M2 enclosures of its two
vias, over the M2 wire that joins them; their cause was not found. The
release run had already started from the commit with the empty list, so
the two M3 keep-outs were not committed, and the committed list stays
empty, and ``make eco`` at commit 03bf878 routed as the database of
section 2 (section 4).

4 Sign-off of the committed stage
=================================

``make eco``, ``eco-gds``, ``eco-views`` and ``eco-report`` then ran with
the scripts of commit 03bf878 and its empty keep-out list. The route gave
the same 1,669 um of wire and 2,417 vias, and ``make eco-markers`` the same
six new markers, as the database of section 2. The full sign-off run of the
ECO configuration on it (``signoff run signoff/gpm_preselector_eco.toml -j
10``, without ``--record``, 40 minutes) passed 30 checks, among them
routing, drc, frozen (14 of 14), lvs, equiv, rtl, gatesim (24 of 24),
slack (60 of 60), goals (16 of 16) and faults (3 of 3). Two failed:

* rebuilt, on the three hand-off constraints, whose ``clk_ring`` latency
  is 73.5 ps against 73.4 ps in the views of run r14 (a rerouted net now
  couples to the ring clock). The views of this database were committed,
  the 1.1 constraints were kept under ``views/release_1_1`` for the base
  configuration, and ``--only rebuilt`` then passed 9 of 9 on both
  configurations. The Liberty models are within 0.45 ps of release 1.1.
* record, because ``runs/signoff.csv`` has no row of the configuration
  before a run with ``--record``.

The goals gave setup +22.8 ps at SS in func and mbist and +459.7 ps in
shift (the D input of the stored bit), hold +24.9 ps at SS and +12.1 ps at
FF in every mode, a drop of 0.94% and a port skew of 24.2 ps. The
rewired registers keep at least +122.4 ps of setup at SS and +68.1 ps of
hold at FF (``runs/r15_endpoints.txt``). The own checks on the ECO database
(``make -k eco-own``) passed beside their failing cases, scan on the
chains of 1.1, drop in mbist (0.62% VDD, 0.76% VSS) and pins among them,
except ``eco-markers``. ``eco-frozen-test`` and ``eco-pins-check`` ran for
the first time: the frozen check failed on a copy with ``_083441_`` moved
by 54 nm (``base_layers``, 2 changes), and 488 pins agree with the port
table. The lines are in ``runs/r15_signoff.txt``.

5 Not checked
=============

* A release run of commit 03bf878 (``make signoff`` on a clean checkout
  with an empty build folder and an empty HOME) was started at 22:25 and
  stopped at 23:02 in the global-route stage of release 1.1, because it
  could not end within the time left for this run. No release run of 1.2
  has been made, and ``signoff run --release`` of its configuration has not
  run.
* The base configuration was not signed off again on this build; only its
  rebuilt check ran after its constraints moved to ``views/release_1_1``
  (9 of 9). Release 1.1's last sign-off is that of run r13.
* The continuous-integration run was not repeated on these commits.
* The cause of the four end-of-line markers of ``spare_42_tiehi_0_net``
  was not found.

6 Layout
========

``runs/r15_final.png`` is the layout picture of the ECO database of section
4, written by ``make eco-report``. The change is in metal only, so it shows
the placement and grid of release 1.1 (``runs/r13_final.png``).
