.. =============================================================================
.. r06_clock_tree_global_route.rst : clock tree and global route
.. =============================================================================

=====================================
r06: clock tree and global route
=====================================

1 Result
========

``make cts grt`` took the placement of r04 through the clock tree, timing
repair and global routing. That placement is on the RTL before the
core-active register of ``core_regs.sv``, so the next full run of the flow
repeats this on the current RTL. Setup and hold are met at global route with
no overflow, as the following table gives (``reports/cts.txt`` and
``reports/grt.txt``).

=========================================  ===============  ==============
Figure                                     After the tree   Global route
=========================================  ===============  ==============
Setup SS, WNS / TNS                        +11.6 / 0 ps     +2.8 / 0 ps
Hold SS                                    +13.0 ps         +12.0 ps
Hold FF                                    +3.9 ps          +3.0 ps
clk_core insertion, mean SS / FF           373 / 221 ps     393 / 234 ps
Skew between registers, SS / FF            67 / 49 ps       71 / 52 ps
Port registers from the mean, SS / FF      38.5 / 31.6 ps   41.4 / 35.0 ps
Hold buffers                               1,897            1,987
Cells                                      87,363           87,467
Utilization of the L core                  56.9%            57.0%
Overflow                                   \-               0
=========================================  ===============  ==============

The stages took 269 s and 291 s on 8 threads, with 2.0 GB and 2.9 GB of
peak memory.

2 Clock tree
============

The SRAM clock pins are taken off the clock net before the tree is built, so
that the tree builder does not put them on a macro tree of their own. The
first attempt hung each SRAM on the leaf that clocks its input registers. One
leaf then reached across several SRAMs, which were clocked 25 to 134 ps late,
and the hold repair needed 2,405 buffers. Each SRAM now has a BUFx12 at its
clock pin fed from two levels above that leaf, which puts the SRAMs between
-22 and +14 ps of the register mean and cut the hold buffers to 1,897. Clock
wires are modelled on M5.

The scan-enable chain of 173 buffers from placement is replaced by a tree
built by location (512 BUFx4, then 64 and 8 BUFx12f). Its latest arrival fell
from 2.75 ns to 1.23 ns, inside the 10 ns shift period.

3 Global route
==============

Routed with global-route parasitics, the wide refine nets grew and setup
fell to -30 ps on 150 endpoints, so the stage repairs once more and routes
again. The worst path then meets:

::

  Startpoint: u_refine.tag_quad[0]$_DFF_P_
  Endpoint: u_refine.u_satd.magnitude[1][127]$_DFF_P_
       423.0  clock network delay (propagated)
      1273.7  data arrival time
                   slack +2.8 ps

  Layer   Usage (%)   Overflow
  M2      42.20       0
  M3      36.95       0
  M4      21.59       0
  M5       6.75       0
  M6       6.43       0
  M7       0.31       0

4 Open
======

* The port registers stand 41 ps from the mean at SS, over the 30 ps that
  sign-off allows for a port register on ASAP7.
* Global route put 16 mm of the 20 mm of leaf clock wire on M2 and M3, so
  the M5 wire model reads about 20 ps short on insertion.
* Only the functional constraints are repaired. Shift-mode hold on the
  chains and the MBIST mode are not repaired against their own SDC.
* The fast RVT view of the kit gives 28 arc mismatches against the slow one
  (XOR, XNOR, half adder), so fast-corner hold on those cells is in doubt.
* Detailed routing, extraction and the sign-off timing run are not done.
