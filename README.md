# gpm_preselector

The geometric-partition (GPM) preselector of a VVC encoder pipe. For each
coding unit it votes the gradients of the source CTU into the 64 GPM modes,
ranks the best four, and costs each of them by blended 8x8 SATD against a
pair of inter candidates in both orders. It is one flat ASAP7 block at
1.06 GHz (943 ps) with 24 SRAM macros, memory BIST and 16 scan chains, on an
L-shaped outline whose northeast corner belongs to motion compensation.

Release 1.2 is signed off. It is a metal-only change of the release 1.1
masks that stores bit 1 of `CONTROL` as `credit_off`, which turns the
runner-up credit of the vote off and reads back, built as an ECO on the
rebuilt release 1.1 database: 28 spares, no cell added or moved, 81 nets
rerouted on M2 to M4, and every mask from V5 upwards and the base layers
held (gpm_preselector releases, under `doc/`, section 3). One
uninterrupted `make signoff` on a clean checkout of commit 89a3e08 with an
empty build folder and an empty HOME (run r16, 260 minutes on 15 cores)
rebuilt release 1.1 and the ECO and gave SIGNOFF PASS in both sign-off
configurations, release 1.1 with 29 checks passed and release 1.2 with
31, its frozen check holding ports, pins, pin order, outline, base layers
and clock tree; every own check passed beside its failing case, and
`signoff run signoff/gpm_preselector_eco.toml --release` on the same build
gave SIGNOFF PASS with 32 checks passed (record 19 of 19).

Release 1.1 (run r13, commit 5a65192) and release 1.0 (run r11, commit
8bc07f3) stay buildable from their commits. The commits after 89a3e08 change
the order of the CI steps, the documents and the run records only.

![Routed block of release 1.2, run r16](runs/r16_final.png)

The RTL of release 1.1 and the outline are frozen; release 1.2 changes
the RTL only through the patch in `eco/`. The outline is W = 255.744 um by
H = 181.98 um (bounding box 46,540 um2), with the northeast notch of
102.276 um by 81.54 um taken out, so that the L-shaped die covers
38,201 um2 and its core 37,260 um2. The floorplan script holds it, and the
floorplan check fails on any other.

## Targets and results

Each figure in the following table is from run r16, the release run of
release 1.2, on commit 89a3e08. Sign-off figures come from `signoff run
signoff/gpm_preselector_eco.toml --record` within `make signoff`, the
others from the project's own checks on the ECO database of the same run.
The release 1.1 configuration of the same run gave the figures of run r13
again. The release document gives the figures of release 1.1 beside them.

| Target | Specified | Measured | Check |
|---|---|---|---|
| Three CU depths of a CTU | at most 8,192 cycles | 7,680 | bench `workload` |
| One 64x64 CU with its pair load | at most 2,560 cycles | 2,560 | bench `cu64` |
| MBIST session, start to done | at most 8,000 cycles | 2,789 | bench `bist_pass` |
| Rank latency after the last vote | at most 12 cycles | 11 | `make rank-latency` |
| Setup at 943 ps, func and mbist | slack at least 0 at SS, TT, FF | +22.8 ps at SS, +151.3 ps TT, +213.1 ps FF (shift +546.3 ps at SS) | sign-off slack |
| Hold, every mode | at least 0; the block keeps +6 ps at SS and FF after the ECO (+10 ps in release 1.1) | +24.9 ps SS, +17.0 ps TT, +12.1 ps FF, the same in func, shift and mbist | sign-off slack, goals |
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
| Hand-off views equal the rebuilt ones | equal, Liberty within 1% | 9 of 9 equal, in both configurations | sign-off rebuilt |
| Metal-only change | no cell added or moved; base layers, pins, pin order, ports, outline, clock tree and V5 to M9 held | 0 cells added, moved, resized or removed; 81 nets rerouted; 14 of 14 held | sign-off frozen |
| `credit_off` (`CONTROL[1]`) | ranks match the model with the bit set and differ from those with it clear; read-back after writes, BIST starts and resets | 12 bench runs pass; 11 CUs ranked apart with the bit set | sign-off bench |
| Faults of the change caught | gate removed, wrong address, reset value turned | 3 of 3 | sign-off faults |
| Router markers new in the window of the change | none | 0 (361 in the window, as on release 1.1) | `make eco-markers` |
| Pin order against the port table | agrees | 488 pins agree | `make pins-check` |

The hold, drop and port-skew margins are goals of the two sign-off
configurations. Release 1.1 keeps 10 ps of hold, for the reroute of a
metal-only change and the 4 to 6 ps that flat timing at the top costs
(gpm_preselector specification, section 4.2); release 1.2, whose reroute is
done, keeps the 6 ps. The 1.5% of drop leave the top level the other half
of the limit for its grid (section 6.3).

## Hand-off

`make views` writes the hand-off views from the final database, one
OpenROAD session for each corner, into `build/views`. The views that the
top level reads are committed under `views/`, and sign-off's rebuilt check
holds them equal to the ones that the release run built. They are the
views of the release 1.2 ECO database of run r16; the Liberty models, the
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
release run in `runs/r16_timing.txt`, `runs/r16_ir.txt` and `runs/r16_mbist.txt` (release 1.1: `runs/r13_*`).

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
their generator's output, and runs the rank testbench and the rank-latency
and four-state checks with their failing cases. It then applies the release
1.2 patch to a copy of the sources and plants the three faults of its
configuration (`signoff run signoff/gpm_preselector_eco.toml --only
lock,faults`), first and alone, since the faults are planted in a copy of
the build folder. Next it runs `signoff run
signoff/gpm_preselector_eco.toml --only lock,design,bench,coverage,mutants`
on the patched copy and `signoff run signoff/gpm_preselector.toml --only
lock,design,bench,coverage,mutants` beside synthesis, builds the flow
through legal placement, and runs the floorplan check and its three failing
cases beside `signoff run --early` on the placed database. On a copy of
commit 3234b39 with an empty build folder and an empty HOME, `.ci/run`
passed in 1,844 s (31 minutes) at the lowest priority beside a release run,
against 2,833 s for the serial order of commit 4f788b6; the aim of the
specification is 20 minutes.

`make signoff` rebuilds the flow from a clean checkout to GDS (`make gds
final views`), runs every sign-off check of release 1.1 with `--record`,
and then the project's own checks, each beside its failing case:
`scan-check`, `figures-check` (SLVT share, utilization, IR drop in mbist,
spares near the release 1.2 change), `xprop`, `rank-latency` and
`pins-check`. Beside that sign-off it builds the release 1.2 ECO on the
final database (`make eco eco-gds eco-views eco-report`), and then runs
`signoff run signoff/gpm_preselector_eco.toml --record` beside the own
checks of the ECO database (`eco-markers`, `eco-stage-test`,
`eco-check-test`, `eco-scan-check`, `eco-figures-check`, `eco-pins-check`,
`eco-frozen-test`). In run r16 it took 260 minutes on 15 cores as one
uninterrupted command: the flow of release 1.1 123 minutes to the final
database (detailed routing 59 minutes and 32.8 GB) and its views 25, the
release 1.1 sign-off and own checks beside the ECO build 63, and the
release 1.2 sign-off beside its own checks 49. Run r13 took 101 minutes
for the release 1.1 part with the same scripts; the cause of the slower
stages in r16 was not looked into. `make unit` runs every unit testbench.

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

Release 1.2 closes with no open sign-off check. Its ECO route starts from
three committed keep-outs: two where the router's own check marked corner
spacing on M3 in run r15, and one that moves a via off a pattern that the
same check marks 254 times on release 1.1 and that sign-off's DRC passes
(run records r15 and r16). The rank-latency and four-state own checks run
on release 1.1 only, not on the patched copy. CI (`make ci`) took 31
minutes beside a release run, over the 20 minutes that the specification
aims at.
