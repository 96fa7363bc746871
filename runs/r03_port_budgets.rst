.. =============================================================================
.. r03_port_budgets.rst : crossing bounds caught port paths
.. =============================================================================

=====================================
r03: port budgets
=====================================

1 Cause
=======

Setup at placement read -3,610 ps. Every failing path started at an input
port and ended at an output of the other clock:

::

  Startpoint: test_mode (input port clocked by clk_core)
  Endpoint: ring_out_valid (output port clocked by clk_ring)
                        943.0  943.0   max_delay
                      -4000.0 -3057.0   output external delay
                               -3610.0   slack (VIOLATED)

The crossing bound was written from clock to clock, so it also caught port
paths between the clocks, and the output delay of 4.0 ns was taken from the
bound of 943 ps. The flow leaves the test pins free during placement so that
shift paths get repaired, which opened the path from ``test_mode`` through the
reset bypass to the ring outputs. A second run (-668 ps) then showed
``scan_out[15]``, whose chain holds the ``clk_ring`` flops, budgeted on
``clk_core``.

2 Fix
=====

* The crossing bounds now run from the registers of one clock to the
  registers of the other only.
* Scan chain 15 takes the ring clock's budget.
* The reset ports carry an input delay of 0 beside their bound, which makes
  check_setup clean, and shift mode holds both resets released, since the
  tester does.

=======  ==========  ==========
Run      WNS (ps)    TNS (ps)
=======  ==========  ==========
r03      -3,610      -30,187
r04      -45.2       -46.3
=======  ==========  ==========
