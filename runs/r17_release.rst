.. =============================================================================
.. r17_release.rst : release 1.3, ring handshake after a core reset
.. =============================================================================

=====================================
r17: release 1.3
=====================================

1 Faults
========

Two faults of release 1.2 meet a core reset of legal width at a legal
moment.

A core register command could be answered with ``err`` = 1 and still take
effect. The node decided on its synchronised copy of ``core_active``, two
``clk_ring`` edges old. After a short core reset the core re-arms within a
few ``clk_core`` cycles once it sees the request low, so a node that raised
its request on an older sample showing the core active could see, one cycle
later, a still older sample showing the reset, drop the request and answer
with ``err`` while the core executed the command. With the frame
``0e 81 02 00 00 00`` whose last byte entered the node at ring edge R0 and a
core reset 4.9 ns after R0 for 8 ``clk_core`` cycles, release 1.2 answered
``0e e1 02 00 00 00`` and then read ``CONTROL`` as ``0x00000002``; with data
``01`` a whole BIST session ran after the error answer.

The rank-latency assertion in ``rank.sv`` fired after a one-cycle core
reset at s+1 of a rank start in cycle s: ``disable iff`` masks the property
only in the cycles of the reset, and ``$past(start, 11)`` still saw the
start that the reset abandoned.

2 Change
========

The node now reads a core-active sample in a handshake only if it was taken
one whole ``clk_ring`` cycle or more after its request rose: two flops delay
the request, and until the second has it the node counts the core as
active. By that sample the core has seen the request, and a core that is in
reset, or has been since, takes no request until it sees the request low
(gpm_preselector interface specification, section 6.3). The assertion
counts a rank start only if ``rst_n`` stayed high from it on. Both are in
``eco/release_1_3.patch``, applied after ``eco/release_1_2.patch`` to the
copy of the sources. Of the other assertions that look back across cycles,
``rank_hold |-> !$past(stage_valid[4])`` in ``vote.sv`` and
``compare_after_read`` in the two SRAM wrappers cannot fire after a reset,
since every register that feeds their antecedents is cleared by the same
reset as the registers they look back at. Scratch copies of the vote and
MBIST unit testbenches, which are not in the tree, swept resets over two CUs
(480 runs) and over the BIST read and compare pipeline (288 runs) without
firing them.

On the database, ``flow/eco_edit.tcl`` adds five spares after the 28 of
release 1.2: two ``clk_ring`` flops of island 54 (``DFFHQNx1``, the first on
``u_ring_node.hs_req``, the second on its output through an ``INVx2``), a
``NAND2x1`` of the request and the inverted age, and an ``AND2x2`` of
island 62 that gates the inverted sample (the QN of
``u_ring_node.u_active_sync.q``) before its five logic loads. The scan
input that the sample also drives keeps it. The wire of ``hs_req``, which
the first flop joins, runs on M1 to M3. Sign-off's equiv, rtl, structure
and crossings checks passed on the edited netlist before routing.

Tests that fail on release 1.2 and pass on the patch:

==============================  ==================================  =================  ==============
Test                            Content                             Release 1.2        Release 1.3
==============================  ==================================  =================  ==============
``ring_tb``, reset sweep        CONTROL ``0x02``, ERROR ``0x07``    429 of 2,298       0 of 2,298
                                and start ``0x01``, with a reset    trials fail        trials fail
                                from -8 to +30 ns of the last
                                byte in 250 ps steps, of 1, 2, 3,
                                8 and 14 ``clk_core`` cycles
``gpm_tb +test=reset_core``     The three commands at six offsets   11 checks fail     BENCH PASS
                                and widths each, through the ring
``rank_tb``                     Resets of 1 and 2 cycles at s to    assertion fires    51 cases pass
                                s+11, three wider, gaps of 0 and    (40 of 51)
                                3 to the next CU
==============================  ==================================  =================  ==============

In the sweep a command that the core took and acknowledged just before the
reset, with the acknowledge cleared before the node sampled it, is answered
with ``err``; every register then reads its reset value. Such answers are
counted apart (153, 152 and 143 of the three commands) and pass, because a
core reset clears what the command did. The ``rank_tb`` checker that holds
the modes between results now restarts after a reset, because ``modes`` has
no reset and a reset on the last step of a rank updates it with ``valid``
low; without a reset it checks what it checked before. A fourth planted
fault (``tests/cases/eco_fault_request_age.patch``) takes the age out of the
node, and the bench must fail on it.

3 Keep-outs of the ECO route
============================

Development routes of the change on a copy of the rebuilt release 1.1
database (``make eco eco-markers``, 6 threads) left router markers in the
window of the change that release 1.1 lacks, each of one net alone:

::

  keep-outs of release 1.2 only:
    Lef58EolKeepOut, Metal Spacing, net:spare_54_tielo_0_net,
      (55.8720, 150.7550) - (55.8900, 150.7630) on Layer M3   4 new
  with its box added:
    Lef58EolKeepOut, Lef58SpacingEndOfLine, net:eco_credit_off_vote_n,
      (114.8690, 151.6320) - (114.9010, 151.6560) on Layer M4  4 new
  with both boxes added:
    FIGURE eco_markers_new 0

The first is a 39 nm M3 stub at x 55.881 um between a VIA23 and a VIA34
(``NEW M3 ( 55881 150741 ) ( * 150780 )``), whose two enclosures the check
reads as facing line ends, the pattern of run r16. The list
``eco/release_1_3_keepouts.csv`` holds the three keep-outs of release 1.2
and the two marker boxes, 10 nm wider on every side, as ``make
eco-keepouts`` writes them. The third route gave 1,778 um of wire, 2,547
vias and no router marker.

4 Release run
=============

Run r17 is the release build of release 1.3. Commit 8452c37 was cloned,
its build folder linked to an empty folder, and each ``make`` ran with an
empty ``HOME``; the clone was brought to later commits as they landed:

#. ``make gds final views`` at commit 8452c37: RC 0 in 4,295 s (72
   minutes); global route 15 minutes, detailed route 29 minutes at 31.9 GB
   and no other job beside it, against 59 minutes in run r16, where a copy
   of the continuous integration ran beside the first 41 minutes;
#. ``make eco-build`` at commit 78b927f: RC 0 in 1,080 s. The ECO stage
   took the 33 spares of the plan and changed 90 nets; the route gave
   1,778 um of wire on M2 to M4, 2,547 vias and no router marker in 5 min
   37 s at 6 threads (16.4 GB), the same as the third development route;
#. the views were committed (commit f182bf0: Liberty up to 2.24 ps from
   release 1.2, the spare map with the five new spares), and ``make
   signoff`` ran at f182bf0 from 17:52 to 18:39 (2,830 s). No stage's
   content stamp had changed, so it went straight to the two sign-offs,
   which ran side by side, with the own checks.

Both configurations gave SIGNOFF PASS: release 1.1 with 29 checks passed and
the figures of run r13 (setup +22.752 ps, hold +12.14 ps, 499,190 um,
148.64 mW), and the ECO configuration with 31 (frozen 14 of 14, goals 16 of
16, faults 4 of 4; N/A antenna, levels, record). Every own check passed
beside its failing case but one: ``eco-markers`` was killed by the kernel's
out-of-memory handler (an 18 GB OpenROAD process, while both sign-offs
ran), and ``make signoff`` ended with status 2 on it alone. ``make
eco-markers`` alone on the same database then gave:

::

  FIGURE eco_markers_base 361
  FIGURE eco_markers_final 361
  FIGURE eco_markers_new 0
  PASS eco_markers: no router marker in the window of the change beyond those of release 1.1

The commit after the run returns ``make signoff`` to the order of run r16,
with the ECO configuration judged after release 1.1. That ``make signoff``,
at commit e3b5946 on the same build (19:12 to 20:19), gave RC 0 in 4,016 s:
no stage rebuilt, SIGNOFF PASS in both configurations (29 and 31 passed),
``runs/signoff.csv`` unchanged, and every own check passing beside its
failing case, ``eco-markers`` with 0 new markers.

The frozen check gave cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 90. The four planted faults failed the
bench: the request age removed in the run ``reset_core`` (``FAIL write
00000002 to register 1 with a core reset of 14 cycles``), and the other
three failed it too. The macro paths of the ECO database (``make eco-macro-paths``,
``runs/r17_macro_paths.txt``), timed from the typical SRAM view with the
10% derate, are:

::

  path         mode       SS_ps     TT_ps     FF_ps
  into setup   func       361.5     530.6     623.5
  into hold    func        88.6      46.9      19.3
  out setup    func       606.4     615.1     619.5
  out hold     func       124.3     138.7     144.6
  other setup  func        22.8     152.8     213.1
  other hold   func        24.9      17.0      12.1

so the worst setup and hold of the block are on register paths, and the
least margin of a macro path is 19.3 ps of hold into a macro at FF.

``signoff run signoff/gpm_preselector_eco.toml --release -j 14`` then ran
on the same build (18:42 to 19:05, 1,342 s):

::

  PASS  record       19 of 19 items passed
  PASS  frozen       14 of 14 items passed
  PASS  goals        16 of 16 items passed
  PASS  faults       4 of 4 items passed
  SIGNOFF PASS gpm_preselector-eco: 32 passed; not applicable: antenna, levels

A clone of commit 78b927f ran ``.ci/run`` with an empty build folder and
HOME at nice 15, beside the ECO build and views of this run: RC 0 in 932 s.
A clone of commit e3b5946 ran it twice in the same way, beside the second
``make signoff`` above. The first attempt stopped after 365 s, because
sign-off's mutants check could not start one bench run of the patched copy:

::

  ERROR mutants      0 of 1 items passed, 75 s
          error run: the bench did not start: prlimit: failed to execute
          .../signoff/eco_ci/mutants/bench0/test=src_resync,cases=cases.sh: Text file busy

The second gave RC 0 in 1,034 s. The error is a race inside the command
between writing a run's script and starting it, and it was not met in the
other two CI runs of this release.

5 Figures
=========

The targets of release 1.2 (run r16) and release 1.3 (this run) are given
in gpm_preselector releases, section 4.3. The excerpts of this run are
``runs/r17_timing.txt``, ``runs/r17_ir.txt``, ``runs/r17_mbist.txt`` and
``runs/r17_macro_paths.txt``, and ``runs/r17_final.png`` is the routed ECO
database.

6 Not checked
=============

* No single ``make signoff`` of one commit from an empty build folder was
  run; the flow and the ECO were built by the earlier commands above.
* The bench runs the handshake at a ``clk_ring`` period of 10 ns (the unit
  sweep at 10.031 ns) and a ``clk_core`` period of 943 ps only.
* The vote and MBIST assertions were probed under reset in scratch copies
  of their unit testbenches only.
