.. =============================================================================
.. r18_release.rst : release 1.3 from one make signoff on an empty build
.. =============================================================================

=====================================
r18: release 1.3 in one command
=====================================

1 Run
=====

Run r18 signs off release 1.3 with one uninterrupted ``make signoff`` of
one commit, as releases 1.1 and 1.2 were signed off. Run r17 built the
same release in three ``make`` commands as its commits landed. Commit ab17386 was cloned, its
build folder linked to an empty folder, and ``make signoff`` ran with an
empty ``HOME`` and nothing else on the machine but a copy of the
continuous integration in its first 16 minutes, from 21:44 on 23 December
to 00:04 on 24 December (RC 0 in 8,351 s). Commit ab17386 differs from the
commits of run r17 only in the text of the interface specification.

The command ran its three parts in order:

==================================================  ==========  ===============================
Part                                                Minutes     Result
==================================================  ==========  ===============================
Flow of release 1.1 to GDS and views                75          detailed route 1,726 s, 32.3 GB
Release 1.1 sign-off and own checks, beside the     64          SIGNOFF PASS, 29 passed;
ECO build (patched copy, edit, route, views)                    ECO route 2,547 vias, 0 markers
ECO sign-off and its own checks                     40          SIGNOFF PASS, 31 passed
==================================================  ==========  ===============================

Global route took 986 s and the ECO route 369 s at 6 threads (16.5 GB).

2 Results
=========

Both configurations gave SIGNOFF PASS, and every own check passed beside
its failing case:

::

  SIGNOFF PASS gpm_preselector: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS gpm_preselector-eco: 31 passed; not applicable: antenna, levels, record
  FIGURE eco_markers_new 0
  PASS rank_latency 11 cycles after the last vote, limit 12
  PASS ir_mbist: VDD 0.62%, VSS 0.76% of 0.70 V, limit 1.5% per rail
  PASS slvt_share: 14.99% SLVT, limit 32%
  PASS utilization: 58.05% of the L core, bounds 52.5% to 60.0%
  PASS pins: 488 pins agree with 488 port bits in name and direction

The build reproduced run r17 exactly. The views that the flow wrote
equal ``views/release_1_1/`` byte for byte, those that the ECO wrote equal
``views/`` byte for byte, and ``--record`` left ``runs/signoff.csv``
unchanged (setup +22.752 ps, hold +12.14 ps, 500,467 um of wire,
148.646 mW for the ECO configuration). The frozen check gave nets_rerouted 90 with no cell added,
moved, resized or removed.

``signoff run signoff/gpm_preselector_eco.toml --release -j 14`` then ran
on the same build, from 00:18 to 00:41 (RC 0 in 1,342 s), and compared the
figures with ``runs/signoff.csv``:

::

  PASS  frozen       14 of 14 items passed
  PASS  goals        16 of 16 items passed
  PASS  faults       4 of 4 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS gpm_preselector-eco: 32 passed; not applicable: antenna, levels

A clone of commit ab17386 ran ``.ci/run`` with an empty build folder and
HOME, at nice 15 beside the synthesis and placement of this run: RC 0 in
951 s.

3 Not covered
=============

The run rebuilds and judges release 1.3 alone. Releases 1.1 and 1.2 were
not rebuilt from their own commits. The open items of release 1.3 other
than the single command stand (gpm_preselector releases, section 4.5).
