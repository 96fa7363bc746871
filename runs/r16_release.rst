.. =============================================================================
.. r16_release.rst : keep-outs of the ECO route and release run of release 1.2
.. =============================================================================

=====================================
r16: release 1.2
=====================================

1 Keep-outs of the ECO route
============================

Run r15 left six router-checker markers in the window of the change that
release 1.1 lacks (``runs/r15_markers.txt``), and the own check
``eco-markers`` failed on them. Two are corner-spacing markers on M3 at
x 95.742 um. The other four name ``spare_42_tiehi_0_net`` alone, on M2
from 54.257 to 54.283 um at 111.690 to 111.708 um. The DEF of the final
database gives that net the wire and vias

::

  NEW M2 ( 54243 111699 ) ( 54297 * )
  NEW M1 ( 54243 111699 ) VIA12
  NEW M2 ( 54297 111699 ) VIA23

and the technology LEF gives both vias an M2 enclosure of 28 by 18 nm
(``RECT -0.014 -0.009 0.014 0.009``). The enclosures span 54.229 to
54.257 um and 54.283 to 54.311 um, so the four markers fill exactly the
26 nm between the two enclosures, over the 18 nm wire that joins them:
the check takes the ends of the two enclosures as facing line ends of
one net. The same check on the final database of release 1.1 gives 254
end-of-line markers that name one net alone in the same window (135 on
M2, 88 on M3, 27 on M4, 4 on M5), among them three places with the same
26 nm gap, and sign-off's drc passes both databases in the windows that
it judges. The pattern is one that the router's check marks and the
router itself makes, and it is new in the window only because the change
routed this net.

Keep-outs at the M2 markers stalled the router in run r15, because they
reach the VIA12 enclosure at the pin. The committed list
``eco/release_1_2_keepouts.csv`` therefore holds three rectangles: the two
M3 corner-spacing markers, 10 nm wider on every side, as ``make
eco-keepouts`` wrote them in run r15, and the M3 track of the VIA23 at
x 54.288 to 54.306 um, y 111.646 to 111.713 um, so that the route reaches
the pin another way.

A development build of that list (``make eco`` with ``ECO_DIR`` and
``ECO_KEEPOUTS`` outside the repository, 6 threads, 14 min 27 s) logged:

::

  eco_route: 92548 nets held as 3544998 obstructions, 81 nets to route
  eco_route: 3 keep-outs
  [INFO DRT-0199]   Number of violations = 373.
  ...                                        16, 6, 3, 2, 2
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1669 um.
  Total number of vias = 2410.
  eco_route: 0 router markers

  FIGURE eco_markers_base 361
  FIGURE eco_markers_final 361
  FIGURE eco_markers_new 0
  PASS eco_markers: no router marker in the window of the change beyond those of release 1.1

``spare_42_tiehi_0_net`` now reaches the pin at 54.243 um on M2 from the
west (``NEW M2 ( 54045 111699 ) ( 54243 * )``). The views of that database
(``make eco-gds eco-views``) moved the Liberty models by up to 0.12 ps
against those of run r15 and left the LEF, pin order, spare map and
hand-off constraints as they were; they were committed with the list
(commit 89a3e08), and the row ``eco_markers`` was removed from
``signoff/pending``.

2 Release run
=============

Run r16 is the release run of release 1.2. Commit 89a3e08 was cloned, its
build folder linked to an empty folder, and ``make signoff`` was run once
with an empty ``HOME`` and nothing else in between, from 02:47 to
07:07 (260 minutes on 15 cores). In that time a copy of a later
commit's continuous integration ran at the lowest priority beside it, from
02:58 to 03:29, during synthesis, placement, the clock tree and global route
of release 1.1. The run:

#. built release 1.1 from the RTL to GDS and its views (``make gds final
   views``): 148 minutes, of which global route took 29 minutes and
   detailed route 59 minutes at 32.8 GB, against 26.5 minutes in run r13;
#. ran the release 1.1 sign-off with ``--record`` and its own checks beside
   the build of the ECO (``make eco eco-gds eco-views eco-report``), 63
   minutes;
#. ran the release 1.2 sign-off with ``--record`` beside the own checks of
   the ECO database, 49 minutes.

The release 1.1 configuration gave:

::

  PASS  lock, rebuilt (9 of 9), size, structure, design, bench, placement
  PASS  grid, coverage, equiv, crossings, lvs, macros, gatesim, parasitics
  PASS  electrical, slack (60 of 60), corners, rtl, power, ir, mutants
  PASS  exceptions, clocks, constrained, sdc, drc, routing, goals (13 of 13)
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gpm_preselector: 29 passed; not applicable: frozen, antenna, levels, faults, record

  PASS xprop, and xprop rejects its failing case
  PASS rank_latency 11 cycles, and its two failing cases rejected
  PASS scan_check, 16 chains, and a broken chain 3 rejected
  PASS slvt_share 14.99%, utilization 53.90% and 58.05%, ir_mbist 0.62%
       and 0.76%, spare_count (30, 25 and 219 available), each beside its
       failing case
  PASS pins: 488 pins agree with 488 port bits, and a turned port rejected

Its figures equal those of run r13 (setup +22.752 ps, hold +12.14 ps,
wire length 499,190 um, 148.64 mW), so the rebuilt release 1.1 database is
that of the release.

The ECO stage routed the 81 changed nets round the three keep-outs as the
development build of section 1 did: 1,669 um of wire, 2,410 vias, 0
router markers, 12 min 43 s for the route at 6 threads and 16.8 GB. The
release 1.2 configuration gave:

::

  PASS  lock, rebuilt (9 of 9), size, placement, structure, bench, design
  PASS  crossings, coverage, equiv, grid, frozen (14 of 14), lvs, macros
  PASS  power, parasitics, electrical, slack (60 of 60), corners, gatesim
  PASS  mutants, rtl, ir, exceptions, constrained, clocks, sdc, drc
  PASS  routing, goals (16 of 16), faults (3 of 3)
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gpm_preselector-eco: 31 passed; not applicable: antenna, levels, record

The own checks of the ECO database, beside it, each with its failing case:

::

  FAIL eco_edit: spare spare_42_dff_1 of the plan is missing
  eco-stage-test: missing spare rejected
  PASS eco_markers: no router marker in the window of the change beyond those of release 1.1
  eco-check-test: moved clock wire rejected
  PASS scan_check (16 chains on the chains of release 1.1), and a broken chain 3 rejected
  PASS slvt_share: 14.99% SLVT, limit 32%
  PASS utilization: 58.05% of the L core, bounds 52.5% to 60.0%
  PASS ir_mbist: VDD 0.62%, VSS 0.76% of 0.70 V, limit 1.5% per rail
  PASS spare_count: vote and_functions 22 available, 0 needed
  PASS spare_count: core_regs core_flops 24 available, 0 needed
  PASS spare_count: core_regs gates 198 available, 0 needed
  figures-check-test: slvt_swap, util_extra_cells, ir_one_strap rejected
  PASS pins: 488 pins agree with 488 port bits in name and direction
  eco-pins-check-test: turned port rejected
  FAIL  frozen       13 of 14 items passed
  eco-frozen-test: moved cell rejected

The frozen check of the configuration held ports, pins, pin order, outline,
base layers, clock tree and V5, M6, V6, M7, V7, M8, V8 and M9 with 0
changes, and gave cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 81. The bench's credit run ranked 11 CUs
apart from their ranks with the credit on (``bench_credit_off_cus``), and
the three faults of the change (the gate removed, the decode of the wrong
address, the reset value turned) each failed the bench. ``runs/signoff.csv``
is this run's record of both configurations.

``signoff run signoff/gpm_preselector_eco.toml --release`` then ran on the
same build (14 jobs, 07:08 to 07:55, 47 minutes):

::

  PASS  record       19 of 19 items passed
  PASS  frozen       14 of 14 items passed
  PASS  goals        16 of 16 items passed
  PASS  faults       3 of 3 items passed
  SIGNOFF PASS gpm_preselector-eco: 32 passed; not applicable: antenna, levels


3 Figures
=========

Each target of release 1.1 (run r13) and release 1.2 (this run) is given
in the following table. Sign-off figures come from each release run; the
release 1.2 column is that of ``signoff/gpm_preselector_eco.toml``, and the
own figures are those of the own checks on the ECO database.

=====================================  ============================  ============================
Target                                 Release 1.1 (r13)             Release 1.2 (r16)
=====================================  ============================  ============================
Three CU depths of a CTU, <= 8,192     7,680 cycles                  7,680 cycles
One 64x64 CU, <= 2,560                 2,560 cycles                  2,560 cycles
MBIST session, <= 8,000                2,789 cycles                  2,789 cycles
Rank latency, <= 12                    11 cycles                     not run on the patched copy
CUs ranked apart by ``credit_off``     \-                            11 CUs of the credit run
Setup SS, TT, FF, >= 0                 +22.8, +151.3, +213.1 ps      +22.8, +151.2, +214.3 ps
Hold SS, TT, FF, every mode            +24.9, +17.0, +12.1 ps        +24.9, +17.0, +12.1 ps
Block's hold goal at SS and FF         10 ps                         6 ps
Port registers, <= 30 ps               24.2 ps SS, 20.3 ps FF        24.2 ps SS, 20.3 ps FF
Clock slew, <= 60 ps                   43 ps                         43 ps
Drop func, <= 3% (block 1.5%)          0.85% VDD, 0.94% VSS          0.85% VDD, 0.94% VSS
Drop mbist, <= 3% (block 1.5%)         0.62% VDD, 0.76% VSS          0.62% VDD, 0.76% VSS
Func power (sign-off)                  148.6 mW                      148.6 mW
DRC beyond stock rules                 0 in 99 of 494 windows        0 in 99 of 494 windows
LVS, routing                           clean                         clean
Outline box                            46,540.3 um2                  46,540.3 um2
SLVT share, <= 32%                     15.0%                         15.0%
Scan, 16 chains of <= 800              14 of 785, 772, 67            14 of 785, 772, 67
Unknown control outputs after reset    0                             not run on the patched copy
Utilization at sizing, routed          53.9%, 58.1%                  53.9%, 58.1%
Cells, <= 100,000                      93,689                        93,689
Spare cells                            1,570 in 68 islands           28 used, 1,542 free
Cells added, moved, resized, removed   \-                            0, 0, 0, 0
Nets rerouted                          \-                            81
Masks that change                      \-                            M1 to M5, V1 to V4
Wire length, vias                      499,190 um, 941,881           500,375 um, 942,971
Coverage lines, branches               99.2%, 99.0%                  99.2%, 99.0%
Mutants caught                         29 of 30, 18 of 20            29 of 30, 18 of 20
Faults of the change caught            \-                            3 of 3
Views equal to the rebuilt ones        9 of 9                        9 of 9
Pin order against the port table       488 pins agree                488 pins agree
Router markers new in the change       \-                            0
=====================================  ============================  ============================

Setup at TT and FF moved by at most 1.2 ps, and the worst shift setup path
now ends at the stored bit (``spare_42_dff_1/D``, +460.0 ps at SS). The
rewired registers keep at least +122.4 ps of setup at SS and +68.1 ps of
hold at FF in the flow's own extraction (``make eco-report``). The
timing, IR and MBIST excerpts of the ECO database are
``runs/r16_timing.txt``, ``runs/r16_ir.txt`` and ``runs/r16_mbist.txt``,
written by ``scripts/handoff_reports.py`` from this run's sign-off report.

4 Not checked
=============

* The rank-latency and four-state (``xprop``) own checks ran on release
  1.1 only; the patched copy of release 1.2 was judged by the sign-off
  bench, coverage, mutants, faults, equivalence and rtl checks.
* The DRC deck ran on 99 of the die's 494 windows, as in release 1.1;
  the window of the change was checked by the router's own check
  (``make eco-markers``).
* A copy of a later commit's continuous integration ran, at the lowest
  priority, beside the first 41 minutes of the run, so the flow time of
  this run is not a clean figure; detailed routing ran alone.
* The flow of release 1.1 took 123 minutes to the final database and 25
  more for its views here, against 60 and 9 in run r13 with the same
  scripts (global route 29 minutes, detailed route 59 against 26.5); the
  cause of the slower stages was not looked into.

5 Layout
========

``runs/r16_final.png`` is the layout picture of the ECO database of this
run, written by ``make eco-report``. The change is in metal only, so it
shows the placement and grid of release 1.1 (``runs/r13_final.png``).
