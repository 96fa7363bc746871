.. =============================================================================
.. r05_clean_checkout.rst : CI run on a clean checkout
.. =============================================================================

=====================================
r05: clean checkout
=====================================

1 Result
========

``.ci/run`` on a clean checkout of commit 67e3b36, with an empty home
folder, passed in 21 minutes 43 seconds. It rebuilt the flow from synthesis
and ran the source checks of sign-off beside it, then the early sign-off on
the placed database. The verdict lines follow.

::

  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        16 of 16 items passed, 42 s
  PASS  coverage     3 of 3 items passed, 45 s
  PASS  mutants      2 of 2 items passed, 276 s
  figures: bench_ctu_cycles=7680 bench_cu64_cycles=2560 bench_mbist_cycles=2789
  PASS  placement    2 of 2 items passed, 15 s
  PASS  exceptions   ...
  PASS  constrained  ...
  PASS  sdc          33 of 33 items passed, 177 s
  25 passed, 0 failed            (floorplan check)

The lock check reads N/A on a checkout outside the project's own tree, where
the locked files are not beside it.

The placement differs from r04 by the core-active register of
``core_regs.sv`` and is the reference placement. Its figures follow.

=======================  ==========
Figure                   Value
=======================  ==========
Cells                    82,492
Flops                    11,853
Cell area                11,896 um2
Utilization of L core    55.3%
WNS, global placement    -7.6 ps
WNS, legal placement     -36.0 ps
TNS                      -60.5 ps
LVT, RVT, SLVT           19.7%, 65.0%, 15.3%
Global-route overflow    0
=======================  ==========

.. image:: r05_place.png

2 Failing paths
===============

::

  slack_ps  endpoints  startpoint                            endpoint
  -36.0     1          u_refine.u_blend.weight[*]            u_refine.g_order[*].u_hadamard.residual[*]
  -15.6     2          u_refine.g_order[*].u_accum.quad[*]   u_refine.g_order[*].u_accum.partial[*][*]
  -3.0      1          u_refine.g_order[*].u_accum.quad[*]   u_refine.block[*]
  -2.7      1          src_valid                             u_ingest.ready_q
  -0.4      1          src_valid                             u_ingest.ctu_partial

The residual stage of r04 is still the worst path. The accumulator paths of
r02 return at -15.6 ps, and ``src_valid`` to the ingest ready register just
fails against its 470 ps input budget. All five are inside the placement
target and are left to timing repair after the clock tree.
