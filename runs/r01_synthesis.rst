.. =============================================================================
.. r01_synthesis.rst : first synthesis and the lane count
.. =============================================================================

=====================================
r01: first synthesis
=====================================

1 Result
========

The first synthesis of the full RTL at 943 ps, with ``LANES`` = 16, gave
85,620 cells after flattening, of which about 5,200 are buffers that ABC
inserts and the floorplan removes. The cells of each unit are given in the
following table (``build/flow/reports/synth_units.tsv``).

============  ======  =====  ===========
Unit          Cells   Flops  Plan
============  ======  =====  ===========
refine        38,240  4,776  21,000
vote, rank    29,498  3,079  19,500
mem_array     4,911   1,406  6,000
ingest        4,578   728    3,000
scheduler     3,578   638    2,000
result        3,218   637    1,000
pair_load     1,646   382    500
ring_node     503     100    700
mbist_ctrl    425     96     2,000
core_regs     194     36     with ring
============  ======  =====  ===========

The cell area, with every flop counted at the size of its scan twin, is
11,548 um2 against the plan's 7,300 um2, so the outline is 36% wider than
planned (W = 254.88 um).

2 Lane count
============

``LANES`` sets the refine width, and the throughput scales with it. At 8
lanes a 64x64 CU takes 512 + 4,096 = 4,608 cycles, which misses the
specification's 2,560, and the refine does not implement it. At 32 lanes the
refine alone synthesises to about 49,000 cells against 27,000 at 16, which
puts the block near 108,000 cells, over the ceiling of 100,000. Sixteen lanes
is therefore the count nearest the planned 50,000 cells that meets the
throughput, and it is the value used.

3 Open
======

* Refine and vote are nearly twice their estimates. The largest single
  items are the 64 coefficient accumulators with their block register
  (2,176 flops) and the top-four rank within 12 cycles (about 10,900 cells).
* The count is before scan swap; the flow keeps it within the sign-off
  ceiling of 1.5 times the planned cells.
