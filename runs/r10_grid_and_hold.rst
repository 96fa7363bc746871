.. =============================================================================
.. r10_grid_and_hold.rst : narrow M8 straps, hold margin, frozen outline
.. =============================================================================

=====================================
r10: grid and hold margin
=====================================

1 Result
========

``make signoff`` ran on a clean checkout of commit 22757f9 with an empty
build folder. That commit pins the frozen outline in the floorplan, narrows
the M8 straps to 0.544 um at a 10.8 um pitch, and repairs hold to 15 ps
after the tree and at global route, and to 6 ps by the ECO. The ECO stage
crashed (section 3). Its fix (commit a99c476) was applied to the checkout,
and ``make signoff`` was run again, which took the flow up from the ECO
stage by its content stamps.

The checkout lay outside the project folder, so the lock check found no
locked limits to compare and read N/A. Every other check but one passed.
The drc check failed only because its pending row named a rule that no
longer fails. The verdict lines follow.

::

  PASS  size, structure, bench, design, grid, crossings, coverage, equiv
  PASS  placement, lvs, macros, parasitics, electrical, slack, corners
  PASS  power, rtl, gatesim, ir, mutants, exceptions, clocks, constrained, sdc
  FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row gpm_preselector:drc: remove the row
        note: 33711 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  routing      6 of 6
  N/A   lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL gpm_preselector (not signed off): 26 passed; failed: drc

Every own check passed: utilization, SLVT share, mbist drop, scan shift,
unknown outputs after reset, and rank latency, each beside its failing case.

2 Figures
=========

The figures before and after are given in the following table. Timing and
the func drop are sign-off's, the mbist drop is the own check's.

=======================================  =====================  =====================
Figure                                   r09                    r10
=======================================  =====================  =====================
DRC beyond stock rules                   166 (M6.W.2)           0
Setup WNS at SS, func and mbist          +27.2 ps               +23.0 ps
Hold WNS at SS, TT, FF                   +8.6, +5.1, +1.1 ps    +12.7, +6.5, +3.7 ps
Port registers from the clock mean       27.1 ps                21.2 ps
Clock slew                               41 ps                  48 ps
Static drop, func (VDD, VSS)             1.87%, 1.79%           1.57%, 2.13%
Static drop, mbist (VDD, VSS)            1.51%, 1.87%           0.90%, 2.23%
Cells                                    87,755                 89,653
Hold buffers, tree / global route        1,734 / 89             3,608 / 101
Utilization of the L core, routed        56.4%                  56.9%
SLVT share                               16.0%                  15.6%
Wire length                              493,863 um             494,149 um
=======================================  =====================  =====================

The stages took 170 s (synthesis), 202 s (global placement), 266 s (tree),
275 s (global route), 2,097 s (detailed route, 14 threads, 31.4 GB), 201 s
(ECO) and 18 s (GDS).

The grid alone was checked against the kit's deck before the run, on all of
its shapes rather than on sampled windows: the M8 straps of r09 gave 789
markers of M6.W.2, those of r10 none, and neither broke a spacing rule of
V5 to V8.

3 Cause and fix
===============

The ECO crashed in its first hold round with a segmentation fault in
OpenSTA's path expansion:

::

  routed       hold_fast_wns_ps             -4.0
  Signal 11 received
   3# sta::PathExpanded::expand(sta::Path const*, bool)
   5# sta::Properties::getProperty(sta::PathEnd*, ...)

The round searched the fast-corner paths, then the slow-corner ones, and
only then read the cells of each path. The second search had freed the
paths of the first. In r09 the round had found no slow-corner path, so the
fault did not show. Each search is now read before the next one starts.

Hold at FF ended at +3.7 ps against the 5 ps that the block must keep, on
two paths from scan inputs to the first flop of their chain:

::

  Startpoint: scan_in[0] (input port clocked by clk_core)
  Endpoint: u_mem_array.u_src0_m0.rdata[4]$_DFF_P_
                  0.1875 ^ u_vote.amplitude_a_s1[7]$_DFF_P_/CLK
                  0.2214 ^ u_mem_array.u_src0_m0.rdata[4]$_DFF_P_/CLK
                  0.0037 slack (MET)

An input's hold is timed against the clock register that the port budgets
count from, here 34 ps earlier than the capturing flop. At global route the
same paths had over 15 ps to spare, and the routed clock moved the two
registers 18 ps further apart. The global-route stage now puts a delay
cell (HB3xp67) in front of each register that an input reaches with less
than 30 ps of hold, where that register has 100 ps of setup to spare. On
the r10 tree this added 166 cells and left setup at global route as it
was (+3.3 ps). A first version without the setup condition delayed the
``src_valid`` path by 58 ps and missed setup by 52 ps at global route.

The drc row of ``signoff/pending`` was removed, since the rule no longer
fails.

4 Not checked
=============

The lock check did not run, because the checkout lay outside the project
folder. The release run is made from a checkout beside the locked limits.
