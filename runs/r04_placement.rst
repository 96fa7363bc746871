.. =============================================================================
.. r04_placement.rst : placement at 943 ps, reference run
.. =============================================================================

=====================================
r04: placement at 943 ps
=====================================

1 Result
========

The flow as committed in af689bd (``make place``), on the RTL of that commit
before its change of ``core_regs.sv``, gave a legal placement of 82,669 cells
and 24 macros with setup at SS of -45.2 ps, inside the target of -47 ps (5%
of the period). Run r05 repeats it on a clean checkout. The figures follow from
``build/flow/reports/place.txt``.

=======================  ==========
Figure                   Value
=======================  ==========
Cells                    82,669
Flops                    11,853
Cell area                11,916 um2
Utilization of L core    55.4%
WNS, global placement    -33.9 ps
WNS, legal placement     -45.2 ps
TNS                      -46.3 ps
LVT, RVT, SLVT           19.8%, 64.8%, 15.4%
Global-route overflow    0
=======================  ==========

2 Worst path
============

One path fails, in the refine residual stage:

::

  Startpoint: u_refine.u_blend.weight[53]$_DFF_P_
  Endpoint: u_refine.g_order[0].u_hadamard.residual[153]$_DFF_P_
     7   18.4  239.7  145.4  145.4 ^ u_refine.u_blend.weight[53]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...   (19 more cells)
                             921.1   data arrival time
                             876.0   data required time
                             -45.2   slack (VIOLATED)

The stage computes ``8*(src - P1) - (P0 - P1)*w + 3`` in one cycle, about
20 levels. The weight register is a scan flop, whose only output is the weak
inverted one, and it drives seven loads with a 240 ps slew, which costs
145 ps. The flow keeps every scan flop at SDFHx1, so it buffers instead of
upsizing. Allowing the larger scan flops in repair, or a copy of the weight
register per lane group, would recover the slack.

The rank unit's round-winner cycle was the tightest stage of the vote in a
trial of that unit alone (0 ps at 943 ps with ideal clocks). Before this run
its winning group was decoded by shifting the packed winner index; commit
5131e8a decodes it from each group leader directly. No rank path is among
the failing paths of r04 or r05.

3 Congestion
============

The global-route estimate on the placed block shows no overflow:

::

  Layer   Usage (%)   Overflow
  M2      35.74       0
  M3      31.58       0
  M4      13.44       0
  M5       3.68       0
  M6       5.90       0
  M7       0.17       0
  Total   16.21       0

4 Not checked
=============

* Clocks are ideal and hold is not repaired; the tree is the next stage.
* The grid is not checked for IR drop or DRC. Its strap pitches (10.8 um on
  M5 and M6, 21.6 um on M8 and M9) are not yet sized for the 3% drop target.
* The scan-enable net is a chain of BUFx24 with its latest arrival at
  2.75 ns, which meets the 10 ns shift period but is not a tree.
* The scan chains are nearly full (786 of 800 flops), so about 220 more core
  flops would need a 17th chain, which the specification does not allow.
