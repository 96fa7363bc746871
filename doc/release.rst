.. =============================================================================
.. release.rst : releases of the block
.. =============================================================================

=====================================
gpm_preselector releases
=====================================

1 Release 1.1
=============

Release 1.1 of ``gpm_preselector`` is the routed block of run r13, built
from commit 5a65192. It is a respin of the base layers for the top level,
with the RTL, the outline, the pins, the constraints and the port budgets
of release 1.0. One uninterrupted ``make signoff`` on a clean checkout of
that commit, beside the locked limits and with an empty build folder,
ended in SIGNOFF PASS with every own check passing, and
``signoff run signoff/gpm_preselector.toml --release`` on the same build
passed too (section 1.2). The block is signed off.

Release 1.0 stays buildable: a checkout of commit 8bc07f3 and its
``make signoff`` rebuild it (section 2).

1.1 Changes from release 1.0
----------------------------

The base layers change in four ways.

* Spare cells. 68 islands of 23 cells, 1,570 cells in all, stand on a
  20 um lattice over the rows, so that a functional change can be made in
  metal alone (specification, section 6.5). Their map is
  ``views/gpm_preselector_spares.csv``.
* Grid. Each rail has an M8 strap every 5.4 um instead of 10.8 um. The
  worst drop fell from 2.13% to 0.94% in func and from 2.24% to 0.76% in
  mbist, within the block's share of 1.5% (specification, section 6.3).
* Hold. Hold is repaired to 18 ps at global route, and to 28 ps at the
  macro inputs and the blend registers, where routing takes the most. The
  block keeps at least 10 ps at SS and FF in every mode (specification,
  section 4.2).
* The port delay cells of global route name their nets apart from their
  cells, so the final stage renames none.

The sign-off configuration gains goals for the block's own share of the
drop (1.5%), for hold (10 ps at SS and FF in every mode) and for the port
registers (30 ps), and the spare map under ``[[rebuilt]]``. The own
mbist drop check holds 1.5%, and ``make figures-check`` counts the spares
near the release 1.2 change. The views change as the layout does, and the
pin order does not.

1.2 Verdicts
------------

The verdict of the uninterrupted ``make signoff`` is given below, with the
own checks that followed it. It took 101 minutes on 15 cores.

::

  PASS  lock, rebuilt (9 of 9), placement, size, structure, bench, design
  PASS  coverage, equiv, lvs, crossings, gatesim, grid, parasitics
  PASS  electrical, slack (60 of 60), corners, rtl, power, macros, ir
  PASS  exceptions, clocks, constrained, sdc, drc, mutants, routing
  PASS  goals (13 of 13)
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gpm_preselector: 29 passed; not applicable: frozen, antenna, levels, faults, record

  PASS xprop, and xprop rejects its failing case
  PASS rank_latency 11 cycles, and its two failing cases rejected
  PASS scan_check, 16 chains, and a broken chain 3 rejected
  PASS slvt_share 14.99%, utilization 53.90% and 58.05%, ir_mbist 0.62%
       and 0.76%, spare_count, each beside its failing case
  PASS pins: 488 pins agree with 488 port bits, and a turned port rejected

The floorplan check with its spare checks (``spare_mix``, ``spare_wiring``,
``spare_reach``) is part of ``make ci``, not of ``make signoff``. It passed,
with its three failing cases, in the continuous integration of commit
6d53ad9, whose flow scripts the release commit keeps.

``signoff run signoff/gpm_preselector.toml --release`` on the same build
gave the verdict below. Its record check compared the run's figures with
``runs/signoff.csv`` of the same run.

::

  PASS  record       18 of 18 items passed
  PASS  goals        13 of 13 items passed
  SIGNOFF PASS gpm_preselector: 30 passed; not applicable: frozen, antenna, levels, faults

1.3 Targets before and after
----------------------------

Each target of release 1.0 (run r11) and release 1.1 (run r13) is given in
the following table. Sign-off figures come from each release run.

=====================================  ============================  ============================
Target                                 Release 1.0 (r11)             Release 1.1 (r13)
=====================================  ============================  ============================
Three CU depths of a CTU, <= 8,192     7,680 cycles                  7,680 cycles
One 64x64 CU, <= 2,560                 2,560 cycles                  2,560 cycles
MBIST session, <= 8,000                2,789 cycles                  2,789 cycles
Rank latency, <= 12                    11 cycles                     11 cycles
Setup SS, TT, FF, >= 0                 +22.8, +148.3, +214.6 ps      +22.8, +151.3, +213.1 ps
Hold SS, TT, FF, every mode            +24.2, +16.8, +6.5 ps         +24.9, +17.0, +12.1 ps
Block's hold goal at SS and FF         5 ps                          10 ps
Port registers, <= 30 ps               22.3 ps SS, 15.9 ps FF        24.2 ps SS, 20.3 ps FF
Clock slew, <= 60 ps                   45 ps                         43 ps
Drop func, <= 3% (block 1.5%)          1.57% VDD, 2.13% VSS          0.85% VDD, 0.94% VSS
Drop mbist, <= 3% (block 1.5%)         0.90% VDD, 2.24% VSS          0.62% VDD, 0.76% VSS
Func power (sign-off)                  148.3 mW                      148.6 mW
DRC beyond stock rules                 0 in 99 of 494 windows        0 in 99 of 494 windows
LVS, routing                           clean                         clean
Outline box                            46,540.3 um2                  46,540.3 um2
SLVT share, <= 32%                     15.6%                         15.0% (15.3% without spares)
Scan, 16 chains of <= 800              14 of 785, 772, 67            14 of 785, 772, 67
Unknown control outputs after reset    0                             0
Utilization at sizing, routed          53.9%, 57.0%                  53.9%, 58.1% (57.6% without)
Cells, <= 100,000                      89,819                        93,689
Spare cells                            none                          1,570 in 68 islands
Coverage lines, branches               99.2%, 99.0%                  99.2%, 99.0%
Mutants caught                         29 of 30, 18 of 20            29 of 30, 18 of 20
Views equal to the rebuilt ones        8 of 8                        9 of 9
Pin order against the port table       488 pins agree                488 pins agree
=====================================  ============================  ============================

The spares within 30 um of the registers that the release 1.2 change
touches are counted from the final netlist by ``make figures-check``. The
runner-up one-hot registers of both points of ``u_vote`` (16 registers)
have 10 islands within reach, with 30 two-input AND functions (AND2, or a
NAND2 and an inverter) against the 16 needed. The registers of
``u_core_regs`` have 25 core flops and 219 gates within reach, against the
one flop and about eight gates that the stored ``CONTROL`` bit needs.

1.4 Contents
------------

The files of release 1.0 (section 2.1) are delivered again, written by run
r13, and ``views/gpm_preselector_spares.csv`` is added. The excerpts of the
release run are ``runs/r13_timing.txt``, ``runs/r13_ir.txt`` and
``runs/r13_mbist.txt``, and the run records are ``runs/r12_respin.rst`` and
``runs/r13_release.rst``.

1.5 Open items
--------------

The following items stay open or were not checked.

* The model's self-test keeps 156 straight-edge cases of the two-sample
  gradient grid unranked, in the project's own row ``model_known_limits``
  of ``signoff/pending``.
* Three mutants survive the top-level bench and are caught by unit
  testbenches only.
* The rtl check compares with ``scan_en`` at 0, and 226 of its 39,354
  compare points rest on random cycles.
* The DRC deck runs on 99 of 494 windows. The grid of this release was
  checked whole against the kit's deck before the run, every layer but V1
  (run record r12).
* Power and drop rest on the typical-only SRAM view, and sign-off adds the
  specified macro power to the Liberty power of the macros, so the func
  figures are high by up to 71.6 mW. The mbist drop rests on estimated
  activity.
* The scan check simulates shift alone, at zero delay.
* After the release commit the own mbist drop check was changed to save a
  picture of each rail, not only of VSS; its figures are unchanged. The
  VDD pictures in ``runs/`` were made by it from the release database.
* The release 1.2 change is not made. Only the spares within reach of its
  registers are counted.

2 Release 1.0
=============

Release 1.0 of ``gpm_preselector`` is the routed block of run r11, built
from commit 8bc07f3. Its ``make signoff`` ended in SIGNOFF PASS, with every own check passing,
so the block is signed off.

The run was made on a clean checkout of commit e88905b with an empty build
folder, beside the locked limits, in the following order.

#. ``make gds final views`` built the flow from the RTL to GDS and the
   hand-off views in 73 minutes. The views were committed (3538041), which
   changes nothing but ``views/``, and the checkout was moved to it.
#. ``make signoff`` found the flow current by its content stamps and ran the
   sign-off. Eight checks failed, because the global-route stage had named
   the nets of its 166 port delay cells like the cells, which a Verilog
   netlist cannot hold. The final stage now renames such nets (79301ea).
#. ``make signoff`` at that commit redid the final stage, its report, the
   GDS and the views. The rebuilt check then found the timing models
   changed by up to 2 ps on ``pred_data``, on whose paths the renamed nets
   lie, and the run was stopped. The models were committed again (8bc07f3).
#. ``make signoff`` at 8bc07f3 found everything current and ran the
   sign-off with ``--record`` and the own checks, with the verdicts of
   section 2.2. ``runs/signoff.csv`` is that run's record.
#. ``signoff run signoff/gpm_preselector.toml --release`` ran on the same
   build.

Every stage of the released database was therefore built once, from an
empty folder, by the scripts of 8bc07f3, except the net rename, which the
final stage added in step 3.

2.1 Contents
------------

The release consists of the following files. The committed ones are in the
repository, and the built ones are made from it by the make target given.

=========================================  =====================  ==============================================
File                                       Kept                   Contents
=========================================  =====================  ==============================================
``views/gpm_preselector.lef``              Committed              Abstract of the L, notch open on every layer
``views/gpm_preselector_ss.lib``,          Committed              Timing models at SS, TT and FF
``_tt.lib``, ``_ff.lib``
``views/gpm_preselector_pins.csv``         Committed              Pin order
``views/gpm_preselector_func.sdc``,        Committed              Hand-off constraints of each mode
``_shift.sdc``, ``_mbist.sdc``
``build/views/gpm_preselector.gds``        Built, ``make views``  Layout, kit cells as instances
``build/views/gpm_preselector.def``        Built, ``make views``  Routed DEF
``build/views/gpm_preselector.v``          Built, ``make views``  Final netlist
``build/views/gpm_preselector_pg.v``       Built, ``make views``  Final netlist with supply pins
``build/views/gpm_preselector_*.spef``     Built, ``make views``  Parasitics at SS, TT and FF
``doc/integration.rst``                    Committed              Integration notes
``runs/r11_timing.txt``                    Committed              Timing excerpt of the release run
``runs/r11_ir.txt``                        Committed              IR excerpt, with ``runs/r11_ir_mbist_vss.png``
``runs/r11_mbist.txt``                     Committed              MBIST excerpt on the final netlist
=========================================  =====================  ==============================================

2.2 Verdicts
------------

The verdict of ``make signoff`` in step 4 is given below, with the own
checks that followed it.

::

  PASS  lock, rebuilt (8 of 8), size, placement, structure, bench, design
  PASS  crossings, coverage, equiv, grid, lvs, power, parasitics, electrical
  PASS  slack (60 of 60), corners, ir, macros, gatesim, rtl, drc, constrained
  PASS  exceptions, clocks, sdc, mutants, routing, goals (5 of 5)
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gpm_preselector: 29 passed; not applicable: frozen, antenna, levels, faults, record

  PASS xprop, and xprop rejects its failing case
  PASS rank_latency 11 cycles, and its two failing cases rejected
  PASS scan_check, 16 chains, and a broken chain 3 rejected
  PASS slvt_share 15.60%, utilization 53.90% and 56.97%, ir_mbist, each
       beside its failing case
  PASS pins: 488 pins agree with 488 port bits, and a turned port rejected

``signoff run signoff/gpm_preselector.toml --release`` on the same build,
with the release bars, gave the verdict below. Its record check compared
the run's figures with ``runs/signoff.csv`` of step 4.

::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS gpm_preselector: 30 passed; not applicable: frozen, antenna, levels, faults

2.3 Figures
-----------

The timing of the release run is sign-off's, on its own extraction, as the
following table gives (worst slack, ps; TNS is 0 everywhere).

======  ======  ==========  =========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  =========
func    SS      +22.8       +24.2
func    TT      +148.3      +16.8
func    FF      +214.6      +6.5
mbist   SS      +22.8       +24.2
mbist   TT      +148.3      +16.8
mbist   FF      +214.6      +6.5
shift   SS      +582.9      +24.2
shift   TT      +692.2      +16.8
shift   FF      +752.0      +6.5
======  ======  ==========  =========

The other figures of the release are given in the following table.

=======================================  ===============================================
Figure                                   Value
=======================================  ===============================================
Outline                                  255.744 x 181.98 um, 46,540.3 um2 box
Cells                                    89,819 routed, 87,367 synthesised
Cell area, utilization of the L core     12,761 um2, 57.0% (53.9% at sizing)
SLVT share                               15.6%
Port registers from the clock mean       22.3 ps SS, 17.7 ps TT, 15.9 ps FF
Clock slew                               45 ps
Clock insertion, clk_core at SS, TT, FF  299.8, 230.1, 189.6 ps from the pin
Static drop, func (sign-off)             1.57% VDD, 2.13% VSS (14.9 mV) at 148.3 mW
Static drop, mbist (own check)           0.90% VDD, 2.24% VSS at 80.9 mW (estimate)
DRC beyond stock rules                   0, in 99 of 494 windows
Wire length, vias                        494,244 um, 923,910
MBIST session                            2,789 cycles, pass; fault run names memory 17
Scan chains                              14 of 785, 772 and 67 flops
Coverage, mutants                        99.2% lines, 99.0% branches; 29 of 30, 18 of 20
=======================================  ===============================================

The excerpts ``runs/r11_timing.txt``, ``runs/r11_ir.txt`` and
``runs/r11_mbist.txt`` give the worst paths of each interface, the clock
insertion at each port group, the place of the worst drop with its picture,
and the MBIST runs on the final netlist. The MBIST runs are sign-off's
gate-level simulations, at zero delay, and the mbist mode of the timing
checks closes the BIST paths at full ``clk_core``.

2.4 Open items
--------------

The following items stay open or were not checked.

* The model's self-test keeps 156 straight-edge cases of the two-sample
  gradient grid unranked, in the project's own row ``model_known_limits``
  of ``signoff/pending``.
* Three mutants survive the top-level bench and are caught by unit
  testbenches only.
* The rtl check compares with ``scan_en`` at 0, and 226 of its 39,354
  compare points rest on random cycles.
* The DRC deck runs on 99 of 494 windows. The grid was checked whole
  against the kit's deck before run r10 only.
* Power and drop rest on the typical-only SRAM view, and sign-off adds the
  specified macro power to the Liberty power of the macros (README, Power
  of the macros), so the func figures are high by up to 71.6 mW. The
  mbist drop rests on estimated activity.
* The scan check simulates shift alone, at zero delay.
* The global-route stage still names the nets of its port delay cells like
  the cells. The final stage renames them, and the name is to be changed at
  its source in the next pass, which rebuilds the block from global route.

3 Release 1.2, not released
===========================

Release 1.2 is a metal-only change of the release 1.1 masks. Bit 1 of
``CONTROL`` becomes the stored bit ``credit_off``, which clears the
runner-up one-hot of both points where ``vote_line`` registers it and so
turns the runner-up credit of the vote off (gpm_preselector interface
specification). It is built as an ECO on the rebuilt release 1.1 database
(specification, section 6.6). No release run of it has been made, and
release 1.1 stays the released block.

3.1 State
---------

Run r14 built the change with the held nets as special wiring, and its
sign-off failed routing and DRC on corner spacing between changed and held
wires. Run r15 holds them as obstructions, which the router checks corner
spacing against (run record r15). Run r15 built the change on this
session's rebuild of release 1.1, step by step (``make eco``, ``eco-gds``,
``eco-views``, ``eco-report``) and not as one ``make signoff``, with the
scripts of commit 03bf878. Its figures are given in the following table
against release 1.1.

=======================================  ======================  ======================
Figure                                   Release 1.1 (r13)       Release 1.2 (r15)
=======================================  ======================  ======================
Cells added, moved, removed              \-                      0, 0, 0
Spares used                              \-                      28 of 1,570
Nets rerouted, held                      \-                      81, 92,548
Masks that change                        \-                      M1 to M5, V1 to V4
Setup SS, func and mbist                 +22.8 ps                +22.8 ps
Hold SS, TT, FF, every mode              +24.9, +17.0, +12.1 ps  +24.9, +17.0, +12.1 ps
Port registers                           24.2 ps                 24.2 ps
Static drop, func                        0.94%                   0.94%
Static drop, mbist (own check)           0.62%, 0.76%            0.62%, 0.76%
Rewired registers, worst setup SS        \-                      +122.4 ps
Rewired registers, worst hold SS, FF     \-                      +132.1, +68.1 ps
Timing models against release 1.1        \-                      at most 0.45 ps
Bench runs                               12 pass                 12 pass
Sign-off checks                          SIGNOFF PASS, 29        30 pass, see below
Router markers new in the change window  \-                      6 (own check fails)
=======================================  ======================  ======================

The rewired-register figures are the flow's own extraction (``make
eco-report``), and the rest of the release 1.2 column is sign-off's. In
the sign-off run of the ECO configuration (``signoff run
signoff/gpm_preselector_eco.toml -j 10``, without ``--record``), 30 checks
passed. The rebuilt check failed on the three hand-off constraints, whose
``clk_ring`` latency had moved by 0.1 ps from the views of run r14, and
passed 9 of 9 once the views of this database were committed. The record
check failed, since ``runs/signoff.csv`` has no row of the configuration
before a run with ``--record``. Every own check of the ECO database passed
beside its failing case except ``eco-markers``, and ``eco-frozen-test``
saw the frozen check fail on a copy with one cell moved (``base_layers``:
``_083441_`` moved from 53.082 to 53.136 um). The
used spares by kind are 10 ``AND2x2``, 10 ``AO22x1``, 3 ``NAND2x1``,
2 ``INVx4``, 1 ``INVx2``, 1 ``BUFx4`` and 1 ``DFFHQNx1``, listed in
``eco/release_1_2_spares.csv`` and marked in the spare map. The hand-off
constraints of release 1.2 give ``clk_ring`` a maximum latency of 73.5 ps
against 73.4 ps in release 1.1; the other views that the top level reads
are equal or within 0.45 ps. The views of release 1.1 that differ (timing
models, hand-off constraints, spare map) stay under ``views/release_1_1``.

3.2 Open items
--------------

* ``make eco-markers`` finds 6 router-checker markers in the window of the
  change that release 1.1 lacks: two corner-spacing markers on M3 and four
  end-of-line markers of one net on M2 (run record r15). Sign-off's routing
  and drc checks pass the same database. Keep-outs at the two M3 markers
  cleared them in a trial that was not committed; the cause of the M2
  markers was not found. The row ``eco_markers`` stands in
  ``signoff/pending``.
* No uninterrupted ``make signoff`` of release 1.2 has run, and
  ``signoff run --release`` of its configuration has not run.
