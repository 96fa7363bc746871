.. =============================================================================
.. index.rst : table of implementation runs
.. =============================================================================

=====================================
Implementation runs
=====================================

1 Runs
======

Every run of the flow that decided something is listed in the following
table, failed ones too. Timing is setup at the slow corner (SS, 0.63 V,
100 C) with the functional constraints, 5% derates and 30 ps of uncertainty.
Clocks are ideal up to placement, so hold is not judged there, and hold is
the worst of the slow and fast corners after the tree. Overflow is the
global-route figure, an estimate on the placed block up to r05. From r08 on,
timing is the flow's own extraction and DRC is the count of markers of rules
that stock blocks do not break, in the windows that sign-off checks. Area is
the standard-cell area without macros.

===  =====  ============  ========  ========  ======  ========  ===  ==========  ===========================
Run  Time   Stage         WNS (ps)  TNS (ps)  Hold    Overflow  DRC  Area (um2)  Record
===  =====  ============  ========  ========  ======  ========  ===  ==========  ===========================
r01  07:25  Synthesis     \-        \-        \-      \-        \-   11,548      r01_synthesis
r02  07:36  Placement     -17.2     -51.7     \-      \-        \-   11,838      r02_first_placement
r03  08:03  Placement     -3,610    -30,187   \-      \-        \-   11,906      r03_port_budgets
r04  09:31  Placement     -45.2     -46.3     \-      0         \-   11,916      r04_placement
r05  10:01  Placement     -36.0     -60.5     \-      0         \-   11,896      r05_clean_checkout
r06  10:31  Global route  +2.8      0         +3.0    0         \-   12,512      r06_clock_tree_global_route
r07  12:35  Grid          \-        \-        \-      \-        \-   \-          r07_grid
r08  13:45  Routed        +14.1     0         -10.6   0         158  12,484      r08_first_route
r09  16:38  Routed, ECO   +27.2     0         +1.1    0         166  12,553      r09_first_full_pass
r10  19:25  Sign-off      +23.0     0         +3.7    0         0    12,746      r10_grid_and_hold
r11  21:43  Release       +22.8     0         +6.5    0         0    12,761      r11_release
r12  05:20  Sign-off      +22.8     0         +12.1   0         0    13,162      r12_respin
r13  06:39  Release       +22.8     0         +12.1   0         0    13,162      r13_release
r14  14:55  ECO           +22.8     0         +12.1   0         11   13,162      r14_eco
r15  23:20  ECO           +22.8     0         +12.1   0         0    13,162      r15_eco
r16  07:07  Release, ECO  +22.8     0         +12.1   0         0    13,162      r16_release
r17  18:39  Release, ECO  +22.8     0         +12.1   0         0    13,162      r17_release
r18  00:04  Release, ECO  +22.8     0         +12.1   0         0    13,162      r18_release
===  =====  ============  ========  ========  ======  ========  ===  ==========  ===========================

Runs r01 to r11 are of 21 December 2026, and r12 to r15 of 22 December, all
on the full-size design at 943 ps with ``LANES`` = 16. Run r05 is the
continuous-integration run of commit 67e3b36 on a clean checkout. From run
r09 on, timing and DRC in the table are sign-off's. Run r11 is the release
run of release 1.0, and its layout is the one that the README showed for
release 1.0. Run r13 is the release run of release 1.1. Run r14 is the
development run of the release 1.2 change, made in metal on a rebuild of
the release 1.1 database. Its timing is the flow's own extraction, and its
time is that of the final database. Run r15 is the same change with the
held nets as obstructions; its timing and DRC are sign-off's. Run r16, of 23
December, is the release run of release 1.2 on commit 89a3e08: one
uninterrupted ``make signoff`` of both configurations, with the route of
the change round three keep-outs; its figures are those of the release 1.2
configuration. Run r17, of the same day, is the release build of release 1.3: the
flow, the ECO and ``make signoff`` run on one clone at commits 8452c37,
78b927f and f182bf0, with the route of both changes round five keep-outs
and the router-marker check run again alone after it was killed for
memory; its figures are those of the ECO configuration. The development
routes of its keep-outs are described in its record and have no row. Run
r18, which ended on 24 December, is the release run of release 1.3: one
uninterrupted ``make signoff`` of commit ab17386 from an empty build
folder, whose figures and views equal those of run r17.