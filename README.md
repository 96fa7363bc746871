# gpm_preselector

The geometric-partition (GPM) preselector of a VVC encoder pipe. For each
coding unit it votes the gradients of the source CTU into the 64 GPM modes,
ranks the best four, and costs each of them by blended 8x8 SATD against a
pair of inter candidates in both orders. It is one flat ASAP7 block at
1.06 GHz (943 ps) with 24 SRAM macros, memory BIST and 16 scan chains, on an
L-shaped outline whose northeast corner belongs to motion compensation.

Release 1.1 is signed off. It is the routed block of run r13 (gpm_preselector
releases, under `doc/`), a respin of the base layers of
release 1.0 with spare cells for metal-only changes, 10 ps of hold kept for
the top level and a block drop within half of the 3% limit. One
uninterrupted `make signoff` on a clean checkout of commit 5a65192 with
an empty build folder ended in SIGNOFF PASS with 29 checks passed,
5 not applicable and every own check passing, and
`signoff run --release` on the same build also gave SIGNOFF PASS.
Release 1.0 (run r11, commit 8bc07f3) stays buildable from its commit.

Release 1.2, a metal-only change of the 1.1 masks that stores bit 1 of
`CONTROL` as `credit_off` and turns the runner-up credit of the vote off,
is built but not released, and release 1.1 stays the released block. The
ECO of run r15 takes 28 spares, adds and moves no cell and reroutes 81 nets
on M2 to M4 with every other net held as obstructions, so that the router
keeps corner spacing to their wires. On the development build of commit
03bf878, its own sign-off configuration passed 30 checks, routing, DRC,
frozen (14 of 14), goals (16 of 16) and faults (3 of 3) among them; the
rebuilt check passed once the views of that database were committed, and
the record check waits for a run with `--record` (run record r15).
`make eco-markers` still finds 6 router-checker markers in the window of
the change that release 1.1 lacks, which sign-off's routing and DRC checks
pass (`signoff/pending`). No release run of 1.2 was made.

![Routed block, run r13](runs/r13_final.png)

The RTL and the outline are frozen. The outline is W = 255.744 um by
H = 181.98 um (bounding box 46,540 um2), with the northeast notch of
102.276 um by 81.54 um taken out, so that the L-shaped die covers
38,201 um2 and its core 37,260 um2. The floorplan script holds it, and the
floorplan check fails on any other.

## Targets and results

Each figure in the following table is from run r13, the release run of
release 1.1, on commit 5a65192. Sign-off figures come from `signoff run
signoff/gpm_preselector.toml --record` within `make signoff`, the others
from the project's own checks of the same run. The release document gives
the figures of release 1.0 beside them.

| Target | Specified | Measured | Check |
|---|---|---|---|
| Three CU depths of a CTU | at most 8,192 cycles | 7,680 | bench `workload` |
| One 64x64 CU with its pair load | at most 2,560 cycles | 2,560 | bench `cu64` |
| MBIST session, start to done | at most 8,000 cycles | 2,789 | bench `bist_pass` |
| Rank latency after the last vote | at most 12 cycles | 11 | `make rank-latency` |
| Setup at 943 ps, func and mbist | slack at least 0 at SS, TT, FF | +22.8 ps at SS, +151.3 ps TT, +213.1 ps FF (shift +546.3 ps at SS) | sign-off slack |
| Hold, every mode | at least 0; the block keeps +10 ps at SS and FF | +24.9 ps SS, +17.0 ps TT, +12.1 ps FF, the same in func, shift and mbist | sign-off slack, goals |
| Port registers near the clock mean | within 30 ps | 24.2 ps at SS, 20.3 ps at FF | sign-off clocks, goals |
| Clock slew at the registers | at most 60 ps | 43 ps | sign-off clocks |
| Static IR drop, func | at most 3% per rail; the block keeps 1.5% | 0.85% VDD, 0.94% VSS (6.6 mV) at 148.6 mW, see below | sign-off ir, goals |
| Static IR drop, mbist | at most 3% per rail; the block keeps 1.5% | 0.62% VDD, 0.76% VSS at 81.4 mW (estimate) | `make figures-check` |
| DRC, beyond a stock block's rules | none | 0 in 99 of 494 windows (38,983 markers of 16 stock rules not judged) | sign-off drc |
| LVS, routing | clean | clean, no router marker | sign-off lvs and routing |
| Outline | 46,539 to 46,541 um2 bounding box | 46,540.3 um2 | sign-off goals |
| SLVT share of cells | at most 32% | 15.0% (15.3% without the spares) | `make figures-check` |
| Scan chains | 16 of at most 800 flops | 16, longest 785, all shift | `make scan-check` |
| Control outputs after reset | never unknown | 0 unknown | `make xprop` |
| Starting utilization of the L core | 54% | 53.9% at sizing, 58.1% routed (57.6% without the spares) | `make figures-check` |
| Cells | about 50,000, at most 100,000 | 93,689 routed, 1,570 of them spares (87,367 synthesised) | sign-off size, flow |
| Spare cells | about 1.5% in islands of about 24 on a 20 um pitch | 1,570 (1.7%) in 68 islands of 23, every row within 15 um | `make flow-check`, `make figures-check` |
| Bench coverage | 90% lines and branches | 99.2% lines, 99.0% branches | sign-off coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |
| Hand-off views equal the rebuilt ones | equal, Liberty within 1% | 9 of 9 equal | sign-off rebuilt |
| Pin order against the port table | agrees | 488 pins agree | `make pins-check` |

The 10 ps of hold, the 1.5% of drop and the 30 ps of port skew are goals
in the sign-off configuration. The 10 ps cover the reroute of a metal-only
change and the 4 to 6 ps that flat timing at the top costs (gpm_preselector
specification, section 4.2), and the 1.5% leave the top level the other
half of the limit for its grid (section 6.3).

## Hand-off

`make views` writes the hand-off views from the final database, one
OpenROAD session for each corner, into `build/views`. The views that the
top level reads are committed under `views/`, and sign-off's rebuilt check
holds them equal to the ones that the release run built. They are the
views of the release 1.2 ECO database of run r15; the Liberty models, the
hand-off constraints and the spare map of release 1.1, which the ECO
changes, stay under `views/release_1_1/`, where the release 1.1
configuration compares them.

| View | Committed | Built only |
|---|---|---|
| Abstract, with the notch open on every layer | `gpm_preselector.lef` | |
| Timing models at SS, TT and FF, without driving cells | `gpm_preselector_{ss,tt,ff}.lib` | |
| Pin order with edge, layer and position | `gpm_preselector_pins.csv` | |
| Spare cells with cell, place and island, and the function of each used spare | `gpm_preselector_spares.csv` | |
| Hand-off SDC of each mode, with the clock insertion to balance to | `gpm_preselector_{func,shift,mbist}.sdc` | |
| GDS, DEF, netlist, netlist with supply pins | | `gpm_preselector.{gds,def,v}`, `gpm_preselector_pg.v` |
| SPEF at SS, TT and FF | | `gpm_preselector_{ss,tt,ff}.spef` |

The integration notes (gpm_preselector integration) and the release
document are under `doc/`, and the timing, IR and MBIST excerpts of the
release run in `runs/r13_timing.txt`, `runs/r13_ir.txt` and `runs/r13_mbist.txt`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), release (`release.rst`) |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them |
| `sim/` | Simulation models of the two SRAM macros and the clock-gate cell |
| `model/` | Reference model of the arithmetic and the cycle budget |
| `tb/` | Top-level testbench and unit testbenches |
| `tests/` | Vector sets written by `tests/gen_cases.py`, and failing inputs of the project's own checks |
| `eco/` | Release 1.2: the RTL, model and testbench patch, the spare plan and the make rules of the ECO |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `mbist.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the hand-off views, and `flow.mk` |
| `scripts/` | The project's own checks (floorplan and spares, scan shift, SLVT share, utilization, IR drop in mbist, spare count, rank latency, pin order), the spare map picture and the report excerpts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `views/` | Hand-off views, written by `make views` |
| `runs/` | Run table, run records and report excerpts |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD with OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, Tcl (`tclsh`), GNU make and
the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. The installed `signoff` command is the
project's sign-off; only its SIGNOFF PASS signs the block off.

## Test command

```
make ci
```

It runs the reference model's self-test, checks that the vector sets equal
their generator's output, runs the rank testbench and the rank-latency and
four-state checks with their failing cases, applies the release 1.2 patch
to a copy of the sources and runs
`signoff run signoff/gpm_preselector_eco.toml --only lock,design,bench,coverage,mutants,faults`
on it, runs
`signoff run signoff/gpm_preselector.toml --only lock,design,bench,coverage,mutants`
beside the flow through legal placement with the floorplan check and its
failing cases, and then `signoff run --early` on the placed database.

`make signoff` rebuilds the flow from a clean checkout to GDS (`make gds
final views`), runs every sign-off check with `--record`, and then the
project's own checks, each beside its failing case: `scan-check`,
`figures-check` (SLVT share, utilization, IR drop in mbist, spares near the
release 1.2 change), `xprop`, `rank-latency` and `pins-check`. In run r13 it
took 101 minutes on 15 cores as one uninterrupted command: the flow 60
minutes, of which detailed routing took 26.5 minutes and 32.3 GB, the views
9 minutes, the sign-off run 22 minutes and the own checks 11.
`make signoff` then builds the release 1.2 ECO on the final database while
release 1.1 is judged (`make eco eco-gds eco-views eco-report`), runs
`signoff run signoff/gpm_preselector_eco.toml --record` and the own checks
of the ECO database (`eco-markers`, `eco-stage-test`, `eco-check-test`,
`eco-scan-check`, `eco-figures-check`, `eco-pins-check`, `eco-frozen-test`).
This sequence has not yet run as one uninterrupted command; run r14 ran its
parts one by one. `make unit` runs every unit testbench.

## Checks that do not apply

Five sign-off checks have nothing to judge in this block, and read N/A with
the command's own reason:

| Check | Reason given by the command |
|---|---|
| antenna | the kit has no antenna rules |
| frozen | the configuration freezes nothing (the release 1.2 configuration, `signoff/gpm_preselector_eco.toml`, holds its own `[frozen]` table against release 1.1) |
| levels | no macro is a hardened block with a gds and no netlist (the block is flat) |
| faults | no `[[fault]]` is listed for this run (the release 1.2 configuration plants three faults of its change) |
| record | with `--record`, the run writes its figures to `runs/signoff.csv` instead of comparing them |

The rebuilt check, N/A before the hand-off views existed, now compares them.

## Power of the macros

Sign-off's power check adds the specified full-rate power of the macros
(1.5 mW for each `fakeram7_256x32` and 2.0 mW for each `fakeram7_128x64`,
38.0 mW for the 24) to the power that their Liberty view already gives.
That view gives each macro 1.345 pJ on each clock edge, 2.85 mW at
1.06 GHz, and 0.13 mW of leakage, 2.98 mW a macro and 71.6 mW for the 24.
In run r13 the check counts 109.7 mW in the macros, 71.6 + 38.0, of
148.6 mW in all. Where the specified figures are the macros' whole
power, the total and the func drop computed from it are high by the
71.6 mW of the Liberty view. The drop still meets its limit, so this is a
note and not a pending row. The own check in mbist mode counts the
specified power alone and leaves the Liberty power of the macros out.

## Open items

The model's self-test lists 156 straight-edge cases that the two-sample
gradient grid cannot rank, each of a known kind, and the row
`model_known_limits` in `signoff/pending` keeps them; the rest of its
checks pass. No sign-off check of release 1.1 is open.

Three mutants survive the top-level bench, since none changes a port. The
unit testbenches catch all three: `refine_tb` sees the refine clock run
while idle when the test enable of its clock gate is tied high, `mbist_tb`
counts extra BIST reads of the source memories when `src_bist_ce` resets
high, and `vote_tb` sees the late CU row of `vote.sv` (`cu_y4`).

The rtl check compares the RTL with the netlist with `scan_en` at 0 and
leaves the scan outputs out. 226 of its 39,354 compare points rest on
20,000 random cycles, not on a proof.

The DRC deck runs on 99 of the die's 494 windows of 10 um. The grid of
release 1.1 was checked whole against the kit's deck before run r12, every
layer but V1, whose 2.55 million cuts did not finish (run record r12).

The own checks stand in for what the command does not measure, as the
specification asks. The scan check is a zero-delay simulation of shift
alone; capture and the test-mode reset path are not simulated. The IR check
in mbist mode rests on estimated activity and the typical macro model. The
MBIST session on the final netlist is sign-off's zero-delay gate-level
simulation; the mbist mode of the timing checks closes it at full
`clk_core`. The spare count gives the free cells within 30 um of the
registers that the release 1.2 change touches.

Release 1.2 is open. Run r14 held the other nets as special wiring, and
its routing and DRC failed on 30 corner-spacing markers, since the router
checks no corner spacing against the special wiring of a signal net. Run
r15 holds them as obstructions, and sign-off's routing and DRC checks pass.
`make eco-markers` finds 6 markers of the router's own checker in the
window of the change that release 1.1 lacks (two corner-spacing markers on
M3, four end-of-line markers of one net on M2), and fails; its row stands
in `signoff/pending`. No uninterrupted `make signoff` of release 1.2 and no
`signoff run --release` of its configuration has run.
