.. =============================================================================
.. r02_first_placement.rst : first legal placement of the real RTL
.. =============================================================================

=====================================
r02: first placement
=====================================

The first legal placement of the real RTL on the L outline met the
placement target at once. Setup at SS was -17.2 ps over 2 endpoints, all in
the refine unit, with ideal clocks:

::

  slack_ps  endpoints  startpoint                               endpoint
  -17.2     2          u_refine.g_order[*].u_accum.quad[*]      u_refine.g_order[*].u_accum.partial[*][*]
  -10.5     4          u_refine.g_order[*].u_accum.quad[*]      u_refine.block[*]
  -8.1      2          u_refine.u_satd.phase_q[*]               u_refine.u_satd.magnitude[*][*]

The run had 82,471 cells and 11,853 flops. The flow scripts changed after it
(scan stitching with port buffers, the scan-enable repair and the port
budgets of r03), so r04 replaces it as the reference placement.
