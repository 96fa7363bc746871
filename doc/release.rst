.. =============================================================================
.. release.rst : release 1.0 of the block
.. =============================================================================

=====================================
gpm_preselector release 1.0
=====================================

1 Release
=========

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
   section 2. ``runs/signoff.csv`` is that run's record.
#. ``signoff run signoff/gpm_preselector.toml --release`` ran on the same
   build.

Every stage of the released database was therefore built once, from an
empty folder, by the scripts of 8bc07f3, except the net rename, which the
final stage added in step 3.

1.1 Contents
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

2 Verdicts
==========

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

3 Figures
=========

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

4 Open items
============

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
