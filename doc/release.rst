.. =============================================================================
.. release.rst : releases of the block
.. =============================================================================

=====================================
gpm_preselector releases
=====================================

The current release is release 1.3 (section 4). It and release 1.2
(section 3) are metal-only changes of the masks of release 1.1 (section 1),
which is a respin of the base layers of release 1.0 (section 2). Each stays
buildable from its commit.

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

3 Release 1.2
=============

Release 1.2 of ``gpm_preselector`` is a metal-only change of the release
1.1 masks, built from commit 89a3e08 as an ECO on the rebuilt release 1.1
database (specification, section 6.6). Bit 1 of ``CONTROL`` becomes the
stored bit ``credit_off``, which clears the runner-up one-hot of both
points where ``vote_line`` registers it and so turns the runner-up credit
of the vote off; ``CONTROL`` reads back that bit (gpm_preselector
interface specification). With the bit at 0 the block behaves as release
1.1. One uninterrupted ``make signoff`` on a clean checkout of commit
89a3e08, beside the locked limits, with an empty build folder and an empty
HOME, rebuilt release 1.1, built the ECO on its final database and gave SIGNOFF PASS in both sign-off configurations, with
every own check passing beside its failing case, and ``signoff run
signoff/gpm_preselector_eco.toml --release`` on the same build gave SIGNOFF PASS
with 32 checks passed
(run record r16).

Release 1.1 stays buildable from commit 5a65192 (section 1).

3.1 The change
--------------

The RTL, model and testbench changes are one patch,
``eco/release_1_2.patch``, which ``make`` applies to a copy of the
sources; the RTL of release 1.1 stays as it is, so that ``make`` rebuilds
the release 1.1 final database. The ECO stage (``make eco``) connects 28
spares of that database, rewires the nets that the patch changes and
routes only those, holding every other wire. The used spares are 10
``AND2x2``, 10 ``AO22x1``, 3 ``NAND2x1``, 2 ``INVx4``, 1 ``INVx2``,
1 ``BUFx4`` and 1 ``DFFHQNx1``; ``eco/release_1_2_spares.csv`` lists
each with the cell that it stands for, and the spare map of release 1.2
(``views/gpm_preselector_spares.csv``) marks them. The stored bit, its
decode, load and read-back take 11 cells of islands 42 and 48 beside
``u_core_regs``; 16 AND functions at the D inputs of the ``mode_upper``
registers of both points of ``u_vote`` gate the runner-up one-hot, driven
by one ``BUFx4`` from the flop. No spare delay cell was needed.
1,542 spares stay free (gpm_preselector integration, section 10.1).

The figures of the frozen check are: cells_added 0, cells_moved 0,
cells_resized 0, cells_removed 0, nets_rerouted 81. The rerouted nets run
on M2 to M4; four of them had release 1.1 wires on M5, so the masks that
change are M1 to M5 and V1 to V4. Every mask from V5 upwards (V5, M6, V6,
M7, V7, M8, V8, M9) and the base layers are those of release 1.1. The
route of release 1.2 starts with three keep-outs
(``eco/release_1_2_keepouts.csv``), which keep it off places where the
router's own check marked the route of run r15 (run records r15 and r16).

3.2 Verdicts
------------

The uninterrupted ``make signoff`` took 260 minutes on 15 cores (run
record r16). The release 1.1 configuration gave SIGNOFF PASS with 29 checks
passed (rebuilt 9 of 9, goals 13 of 13) and the figures of run r13, and its
own checks passed. The release 1.2 configuration gave:

::

  PASS  lock, rebuilt (9 of 9), size, placement, structure, bench, design
  PASS  crossings, coverage, equiv, grid, frozen (14 of 14), lvs, macros
  PASS  power, parasitics, electrical, slack (60 of 60), corners, gatesim
  PASS  mutants, rtl, ir, exceptions, constrained, clocks, sdc, drc
  PASS  routing, goals (16 of 16), faults (3 of 3)
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gpm_preselector-eco: 31 passed; not applicable: antenna, levels, record

  PASS eco_markers (0 new router markers), eco-stage-test, eco-check-test
  PASS scan_check on the chains of release 1.1, and a broken chain rejected
  PASS slvt_share 14.99%, utilization 58.05%, ir_mbist 0.62% and 0.76%,
       spare_count (22 AND functions, 24 flops and 198 gates left), each
       beside its failing case
  PASS pins: 488 pins agree, and a turned port rejected
  PASS eco-frozen-test: the frozen check fails on a copy with one cell moved

``signoff run signoff/gpm_preselector_eco.toml --release`` on the same
build gave the verdict below. Its record check compared the run's figures
with ``runs/signoff.csv`` of the release run.

::

  PASS  record       19 of 19 items passed
  PASS  frozen       14 of 14 items passed
  PASS  goals        16 of 16 items passed
  PASS  faults       3 of 3 items passed
  SIGNOFF PASS gpm_preselector-eco: 32 passed; not applicable: antenna, levels


3.3 Targets before and after
----------------------------

Each target of release 1.1 (run r13) and release 1.2 (run r16) is given in
the following table. Sign-off figures come from each release run; the
release 1.2 column is that of ``signoff/gpm_preselector_eco.toml``.

=====================================  ============================  ============================
Target                                 Release 1.1 (r13)             Release 1.2 (r16)
=====================================  ============================  ============================
Three CU depths of a CTU, <= 8,192     7,680 cycles                  7,680 cycles
One 64x64 CU, <= 2,560                 2,560 cycles                  2,560 cycles
MBIST session, <= 8,000                2,789 cycles                  2,789 cycles
Rank latency, <= 12                    11 cycles                     not run on the patched copy
CUs ranked apart by ``credit_off``     \-                            11 CUs of the credit run
Setup SS, TT, FF, >= 0                 +22.8, +151.3, +213.1 ps      +22.8, +151.2, +214.3 ps
Hold SS, TT, FF, every mode            +24.9, +17.0, +12.1 ps        +24.9, +17.0, +12.1 ps
Block's hold goal at SS and FF         10 ps                         6 ps
Port registers, <= 30 ps               24.2 ps SS, 20.3 ps FF        24.2 ps SS, 20.3 ps FF
Clock slew, <= 60 ps                   43 ps                         43 ps
Drop func, <= 3% (block 1.5%)          0.85% VDD, 0.94% VSS          0.85% VDD, 0.94% VSS
Drop mbist, <= 3% (block 1.5%)         0.62% VDD, 0.76% VSS          0.62% VDD, 0.76% VSS
Func power (sign-off)                  148.6 mW                      148.6 mW
DRC beyond stock rules                 0 in 99 of 494 windows        0 in 99 of 494 windows
LVS, routing                           clean                         clean
Outline box                            46,540.3 um2                  46,540.3 um2
SLVT share, <= 32%                     15.0%                         15.0%
Scan, 16 chains of <= 800              14 of 785, 772, 67            14 of 785, 772, 67
Unknown control outputs after reset    0                             not run on the patched copy
Utilization at sizing, routed          53.9%, 58.1%                  53.9%, 58.1%
Cells, <= 100,000                      93,689                        93,689
Spare cells                            1,570 in 68 islands           28 used, 1,542 free
Cells added, moved, resized, removed   \-                            0, 0, 0, 0
Nets rerouted                          \-                            81
Masks that change                      \-                            M1 to M5, V1 to V4
Wire length, vias                      499,190 um, 941,881           500,375 um, 942,971
Coverage lines, branches               99.2%, 99.0%                  99.2%, 99.0%
Mutants caught                         29 of 30, 18 of 20            29 of 30, 18 of 20
Faults of the change caught            \-                            3 of 3
Views equal to the rebuilt ones        9 of 9                        9 of 9
Pin order against the port table       488 pins agree                488 pins agree
Router markers new in the change       \-                            0
=====================================  ============================  ============================

The release 1.2 column's rank latency and unknown control outputs are not
measured: those own checks run on release 1.1 only.

3.4 Contents
------------

The files of release 1.1 (section 1.4) are delivered again, written by run
r16 from the ECO database. The committed views under ``views/`` are those
of release 1.2. The timing models, the hand-off constraints and the spare
map of release 1.1, which the change alters, are kept under
``views/release_1_1/``, where the release 1.1 configuration compares
them. The hand-off constraints of release 1.2 give ``clk_ring`` a maximum
latency of 73.5 ps against 73.4 ps, and its timing models differ from those
of release 1.1 by at most 0.46 ps; the abstract and the pin order are
equal. The run records are ``runs/r14_eco.rst``, ``runs/r15_eco.rst`` and
``runs/r16_release.rst``.

3.5 Open items
--------------

The open items of release 1.1 (section 1.5) stand for release 1.2, and
the following are added.

* The rank-latency and four-state own checks were not run on the patched
  copy.
* The route of the change needs three keep-outs, one of which keeps it off
  a pattern that the router's own check marks 254 times on release 1.1
  and that sign-off's drc passes (run record r16).
* The continuous integration passed in 31 minutes on a copy of commit
  3234b39 beside the release run, against the specification's aim of 20
  minutes.

4 Release 1.3
=============

Release 1.3 of ``gpm_preselector`` mends the register handshake after a
core reset. A core register command answered with ``err`` = 1 now has had
no effect (gpm_preselector interface specification, section 6.3). The node reads a sample of the core's report
in a handshake only if it was taken a whole ``clk_ring`` cycle or more after
its request rose; release 1.2 read samples older than the request, answered
``err`` and let the core execute the command after a short core reset. The
rank-latency assertion of ``rank.sv`` no longer counts a rank start that a
core reset abandoned. Every result is that of release 1.2.

Like release 1.2, release 1.3 is built as an ECO on the rebuilt release 1.1
database, carrying both changes: ``eco/release_1_2.patch`` and then
``eco/release_1_3.patch`` are applied to a copy of the sources, and the ECO
stage connects the 28 spares of release 1.2 and five more. Its sign-off
configuration (``signoff/gpm_preselector_eco.toml``) gave SIGNOFF PASS with
31 checks passed in one uninterrupted ``make signoff`` of commit ab17386
from an empty build folder (run r18), and every own check passed beside its
failing case. ``signoff run signoff/gpm_preselector_eco.toml --release`` on
the same build gave SIGNOFF PASS with 32 checks passed (section 4.2). The
block is signed off.

Release 1.2 stays buildable from commit 89a3e08 (section 3), which holds
its spare plan ``eco/release_1_2_spares.csv`` and keep-out list
``eco/release_1_2_keepouts.csv``. Both stay in the tree, and the build of
release 1.3 reads neither.

4.1 The change
--------------

The five spares are two ``DFFHQNx1`` on ``clk_ring`` and an ``INVx2`` and a
``NAND2x1`` of island 54, and an ``AND2x2`` of island 62. The flops delay
the ring request by two cycles, and the gates hold the node's copy of the
core's report at active until the delayed request is high (gpm_preselector
integration, section 10.2). ``eco/release_1_3_spares.csv`` lists the 33
spares in the order that the ECO stage takes them. The route starts from
five keep-outs (``eco/release_1_3_keepouts.csv``): the three of release
1.2 and two boxes where development routes left markers of the router's
own check (run record r17).

The figures of the frozen check against release 1.1 are: cells_added 0,
cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 90. Every
mask from V5 upwards and the base layers are those of release 1.1. Since
both changes are routed again from release 1.1, the wires of the 81 nets of
release 1.2 can differ from those of release 1.2: against release 1.2, the
masks that change are M1 to M5 and V1 to V4 in the window of the two
changes.

4.2 Verdicts
------------

Run r17 built release 1.3 on one clone, with an empty build folder and an
empty HOME, in three ``make`` commands as the commits landed: ``make gds
final views`` at commit 8452c37 (72 minutes), ``make eco-build`` at 78b927f
(18 minutes), and, after the views were committed, ``make signoff`` at
f182bf0 (47 minutes), in which the content stamps found no stage's inputs
changed. In that command the release 1.1 configuration gave SIGNOFF PASS
with 29 checks passed and the figures of run r13, and its own checks
passed. The ECO configuration gave:

::

  PASS  lock, rebuilt (9 of 9), size, structure, design, bench, crossings
  PASS  equiv, coverage, grid, frozen (14 of 14), lvs, placement, macros
  PASS  parasitics, electrical, power, slack (60 of 60), corners, gatesim
  PASS  rtl, ir, exceptions, constrained, clocks, sdc, drc, routing
  PASS  mutants, goals (16 of 16), faults (4 of 4)
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gpm_preselector-eco: 31 passed; not applicable: antenna, levels, record

  PASS rank_latency 11 cycles on the patched copy, and its two failing cases rejected
  PASS xprop on the patched copy, 0 unknown outputs, and its failing case rejected
  PASS ring_tb on the patched copy: reset sweep 2,298 trials, 0 failed
  PASS eco_markers: 0 new router markers (run again alone, see below)
  PASS eco-stage-test, eco-check-test, eco-frozen-test (each rejects its case)
  PASS scan_check on the chains of release 1.1, and a broken chain 3 rejected
  PASS slvt_share 14.99%, utilization 58.05%, ir_mbist 0.62% and 0.76%,
       spare_count (21 AND functions, 24 flops and 195 gates left), each
       beside its failing case
  PASS pins: 488 pins agree, and a turned port rejected
  PASS macro_paths at SS, TT and FF in func, shift and mbist

The router-marker check of the ECO (``eco-markers``) was killed by the
kernel for memory in that command, which ran the two sign-offs side by
side, so ``make signoff`` ended with status 2 on it alone. Run again alone
on the same database, it passed with 0 new markers (361 in the window, as
on release 1.1). The committed ``make signoff`` runs the two sign-offs one
after the other, as in run r16; at commit e3b5946 on the same build it
passed whole in 67 minutes (RC 0, both configurations SIGNOFF PASS, every
own check passing, ``eco-markers`` with 0 new markers).

``signoff run signoff/gpm_preselector_eco.toml --release`` on the same
build gave the verdict below. Its record check compared the run's figures
with ``runs/signoff.csv`` of the release build.

::

  PASS  record       19 of 19 items passed
  PASS  frozen       14 of 14 items passed
  PASS  goals        16 of 16 items passed
  PASS  faults       4 of 4 items passed
  SIGNOFF PASS gpm_preselector-eco: 32 passed; not applicable: antenna, levels

Run r18 is the release run of release 1.3: one uninterrupted ``make
signoff`` of commit ab17386, with an empty build folder and an empty
``HOME``, which passed whole in 139 minutes (RC 0). Both configurations
gave SIGNOFF PASS with the checks and figures above, every own check
passed beside its failing case, the views equal the committed ones byte for
byte, and ``runs/signoff.csv`` stayed unchanged. ``signoff run
signoff/gpm_preselector_eco.toml --release`` on that build gave SIGNOFF PASS
again (run record r18).

4.3 Targets before and after
----------------------------

Each target of release 1.2 (run r16) and release 1.3 (run r17) is given in
the following table. Sign-off figures are those of
``signoff/gpm_preselector_eco.toml`` in each release run. Setup at SS and
hold at FF on the paths into and out of the macros rest on the typical
SRAM view with the project's 10% derate, so the macro-path rows are
estimates.

=====================================  ============================  ============================
Target                                 Release 1.2 (r16)             Release 1.3 (r17)
=====================================  ============================  ============================
Three CU depths of a CTU, <= 8,192     7,680 cycles                  7,680 cycles
One 64x64 CU, <= 2,560                 2,560 cycles                  2,560 cycles
MBIST session, <= 8,000                2,789 cycles                  2,789 cycles
Rank latency, <= 12                    not run on the patched copy   11 cycles, patched copy
CUs ranked apart by ``credit_off``     11 CUs of the credit run      11 CUs of the credit run
Err answers with an effect (sweep)     429 of 2,298 trials           0 of 2,298 trials
Setup SS, TT, FF, >= 0                 +22.8, +151.2, +214.3 ps      +22.8, +152.8, +213.1 ps
Hold SS, TT, FF, every mode            +24.9, +17.0, +12.1 ps        +24.9, +17.0, +12.1 ps
Macro paths, setup SS, hold FF         not reported                  +361.5 ps, +19.3 ps (estimate)
Block's hold goal at SS and FF         6 ps                          6 ps
Port registers, <= 30 ps               24.2 ps SS, 20.3 ps FF        24.2 ps SS, 20.3 ps FF
Clock slew, <= 60 ps                   43 ps                         43 ps
Drop func, <= 3% (block 1.5%)          0.85% VDD, 0.94% VSS          0.85% VDD, 0.94% VSS
Drop mbist, <= 3% (block 1.5%)         0.62% VDD, 0.76% VSS          0.62% VDD, 0.76% VSS
Func power (sign-off)                  148.6 mW                      148.6 mW
DRC beyond stock rules                 0 in 99 of 494 windows        0 in 99 of 494 windows
LVS, routing                           clean                         clean
SLVT share, <= 32%                     15.0%                         15.0%
Scan, 16 chains of <= 800              14 of 785, 772, 67            14 of 785, 772, 67
Unknown control outputs after reset    not run on the patched copy   0, patched copy
Utilization routed                     58.1%                         58.1%
Cells, <= 100,000                      93,689                        93,689
Spare cells used, free                 28, 1,542                     33, 1,537
Cells added, moved, resized, removed   0, 0, 0, 0                    0, 0, 0, 0
Nets rerouted from release 1.1         81                            90
Wire length, vias                      500,375 um, 942,971           500,467 um, 943,019
Coverage lines, branches               99.2%, 99.0%                  99.6%, 99.2%
Mutants caught                         29 of 30, 18 of 20            29 of 30, 18 of 20
Faults of the changes caught           3 of 3                        4 of 4
Views equal to the rebuilt ones        9 of 9                        9 of 9
Pin order against the port table       488 pins agree                488 pins agree
Router markers new in the change       0                             0
=====================================  ============================  ============================

4.4 Contents
------------

The files of release 1.2 (section 3.4) are delivered again, written by run
r17 from the ECO database. The committed views under ``views/`` are those
of release 1.3. Against release 1.2 its timing models differ by up to
2.24 ps, and the spare map marks the five new spares; the abstract, the pin
order and the hand-off constraints are equal. The excerpts of the release
run are ``runs/r17_timing.txt``, ``runs/r17_ir.txt``,
``runs/r17_mbist.txt`` and ``runs/r17_macro_paths.txt``, and the run record
is ``runs/r17_release.rst``.

4.5 Open items
--------------

The open items of release 1.1 (section 1.5) stand for release 1.3, and
the following are added.

* The route of the change needs five keep-outs, at patterns of one net that
  the router's own check marks and sign-off's drc passes (run records r16
  and r17).
* The macro-path figures rest on the typical SRAM view with the project's
  10% derate; the kit has no SS or FF view of fakeram7.
* The handshake relies on a ``clk_ring`` cycle longer than four
  ``clk_core`` cycles; the benches run it at 10 ns (10.031 ns in the unit
  sweep) and 943 ps only.
* Rank latency and the four-state check of release 1.1 stay those of its
  own sources.
* One CI attempt on commit e3b5946 stopped on sign-off's mutants check,
  which could not start a bench run ("Text file busy"); the next attempt
  passed (run record r17).
