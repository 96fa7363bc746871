# gpm_preselector

The geometric-partition (GPM) preselector of a VVC encoder pipe. For each
coding unit it votes the gradients of the source CTU into the 64 GPM modes,
ranks the best four, and costs each of them by blended 8x8 SATD against a
pair of inter candidates in both orders. It is one flat ASAP7 block at
1.06 GHz (943 ps) with 24 SRAM macros, memory BIST and 16 scan chains, on an
L-shaped outline whose northeast corner belongs to motion compensation.

Release 1.3 is signed off. It is a metal-only change of the release 1.1
masks, built as an ECO on the rebuilt release 1.1 database as release 1.2
is, and carries both changes. Release 1.2 stores bit 1 of `CONTROL` as
`credit_off`, which turns the runner-up credit of the vote off and reads
back. Release 1.3 mends the register handshake after a core reset: the ring
node reads the core's report in a handshake only from one whole `clk_ring`
cycle after its request rose, so that a command answered with `err` = 1 has
had no effect. The ECO takes 33 spares, adds or moves no cell, reroutes 90
nets on M2 to M4 and holds every mask from V5 upwards and the base layers
(gpm_preselector releases, under `doc/`, section 4). Run r18 built and
judged it in one `make signoff` of commit ab17386, from an empty build
folder with an empty HOME (RC 0 in 139 minutes). Both sign-off
configurations gave SIGNOFF PASS, release 1.1 with 29 checks passed and
release 1.3 with 31, its frozen check holding ports, pins, pin order,
outline, base layers and clock tree, and every own check passed beside its
failing case. `signoff run signoff/gpm_preselector_eco.toml --release` on
the same build then gave SIGNOFF PASS with 32 checks passed (record 19 of
19). The build equals run r17, which first built the release in three
`make` commands as its commits landed: the views and the sign-off figures
are the same byte for byte.

Release 1.2 (run r16, commit 89a3e08), release 1.1 (run r13, commit
5a65192) and release 1.0 (run r11, commit 8bc07f3) stay buildable from
their commits. The spare plan and keep-out list of release 1.2
(`eco/release_1_2_spares.csv`, `eco/release_1_2_keepouts.csv`) stay in the
tree for commit 89a3e08; the build of release 1.3 reads neither.

![Routed block of release 1.3, run r17](runs/r17_final.png)

The RTL of release 1.1 and the outline are frozen; releases 1.2 and 1.3
change the RTL only through the patches in `eco/`. The outline is W = 255.744 um by
H = 181.98 um (bounding box 46,540 um2), with the northeast notch of
102.276 um by 81.54 um taken out, so that the L-shaped die covers
38,201 um2 and its core 37,260 um2. The floorplan script holds it, and the
floorplan check fails on any other.

## Targets and results

Each figure in the following table is from run r17, the first build of
release 1.3, and run r18 gave each again. Sign-off figures come from `signoff run
signoff/gpm_preselector_eco.toml --record` within `make signoff`, the
others from the project's own checks on the ECO database or on the patched
copy of the sources in the same command. The release 1.1 configuration of
the same command gave the figures of run r13 again. The release document
gives the figures of release 1.2 beside them.

| Target | Specified | Measured | Check |
|---|---|---|---|
| Three CU depths of a CTU | at most 8,192 cycles | 7,680 | bench `workload` |
| One 64x64 CU with its pair load | at most 2,560 cycles | 2,560 | bench `cu64` |
| MBIST session, start to done | at most 8,000 cycles | 2,789 | bench `bist_pass` |
| Rank latency after the last vote | at most 12 cycles | 11, on the patched copy | `make eco-rank-latency-test` |
| Setup at 943 ps, func and mbist | slack at least 0 at SS, TT, FF | +22.8 ps at SS, +152.8 ps TT, +213.1 ps FF (shift +459.8 ps at SS), on register paths | sign-off slack |
| Setup into and out of the macros, SS | as above | +361.5 ps into, +606.4 ps out (estimate: typical SRAM view, 10% derate) | `make eco-macro-paths` |
| Hold, every mode | at least 0; the block keeps +6 ps at SS and FF after the ECO (+10 ps in release 1.1) | +24.9 ps SS, +17.0 ps TT, +12.1 ps FF, the same in func, shift and mbist, on register paths | sign-off slack, goals |
| Hold into and out of the macros, FF | as above | +19.3 ps into, +144.6 ps out (estimate: typical SRAM view, 10% derate) | `make eco-macro-paths` |
| Port registers near the clock mean | within 30 ps | 24.2 ps at SS, 20.3 ps at FF | sign-off clocks, goals |
| Clock slew at the registers | at most 60 ps | 43 ps | sign-off clocks |
| Static IR drop, func | at most 3% per rail; the block keeps 1.5% | 0.85% VDD, 0.94% VSS (6.6 mV) at 148.6 mW, see below | sign-off ir, goals |
| Static IR drop, mbist | at most 3% per rail; the block keeps 1.5% | 0.62% VDD, 0.76% VSS at 81.4 mW (estimate) | `make eco-figures-check` |
| DRC, beyond a stock block's rules | none | 0 in 99 of 494 windows (38,983 markers of 16 stock rules not judged) | sign-off drc |
| LVS, routing | clean | clean, no router marker | sign-off lvs and routing |
| Outline | 46,539 to 46,541 um2 bounding box | 46,540.3 um2 | sign-off goals |
| SLVT share of cells | at most 32% | 15.0% | `make eco-figures-check` |
| Scan chains | 16 of at most 800 flops | 16, longest 785, all shift | `make eco-scan-check` |
| Control outputs after reset | never unknown | 0 unknown, on the patched copy | `make eco-xprop-test` |
| Starting utilization of the L core | 54% | 53.9% at sizing, 58.1% routed (57.6% without the spares) | `make figures-check`, `make eco-figures-check` |
| Cells | about 50,000, at most 100,000 | 93,689 routed, 1,570 of them spares (88,316 synthesised from the patched copy) | sign-off size, flow |
| Spare cells | about 1.5% in islands of about 24 on a 20 um pitch | 1,570 (1.7%) in 68 islands of 23; 33 used | `make flow-check`, `make eco-figures-check` |
| Bench coverage | 90% lines and branches | 99.6% lines, 99.2% branches | sign-off coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |
| Hand-off views equal the rebuilt ones | equal, Liberty within 1% | 9 of 9 equal, in both configurations | sign-off rebuilt |
| Metal-only change | no cell added or moved; base layers, pins, pin order, ports, outline, clock tree and V5 to M9 held | 0 cells added, moved, resized or removed; 90 nets rerouted; 14 of 14 held | sign-off frozen |
| `credit_off` (`CONTROL[1]`) | ranks match the model with the bit set and differ from those with it clear; read-back after writes, BIST starts and resets | 12 bench runs pass; 11 CUs ranked apart with the bit set | sign-off bench |
| Command answered with `err` | no effect: every register as the core reset left it, no BIST session | 0 of 2,298 swept trials fail (429 on release 1.2); 18 bench trials pass | `make eco-unit`, bench `reset_core` |
| Assertions under a core reset | none fires | 51 resets after a rank start pass (40 fire on release 1.2) | `make eco-rank-latency-test` |
| Faults of the changes caught | gate removed, wrong address, reset value turned, request age removed | 4 of 4 | sign-off faults |
| Router markers new in the window of the change | none | 0 (361 in the window, as on release 1.1) | `make eco-markers` |
| Pin order against the port table | agrees | 488 pins agree | `make eco-pins-check` |

The setup and hold figures of the block are those of register paths. The
paths into and out of the 24 macros are timed from the kit's only view of
fakeram7, which is typical (0.7 V, 25 C), with the project's own 10% each
way at every corner; the kit has no SS or FF view of the macros, so their
rows are estimates, and `make eco-macro-paths` reports them alone at each
corner and mode.

The hold, drop and port-skew margins are goals of the two sign-off
configurations. Release 1.1 keeps 10 ps of hold, for the reroute of a
metal-only change and the 4 to 6 ps that flat timing at the top costs
(gpm_preselector specification, section 4.2); the ECO, whose reroute is
done, keeps the 6 ps. The 1.5% of drop leave the top level the other half
of the limit for its grid (section 6.3).

## Hand-off

`make views` writes the hand-off views from the final database, one
OpenROAD session for each corner, into `build/views`. The views that the
top level reads are committed under `views/`, and sign-off's rebuilt check
holds them equal to the ones that the release run built. They are the
views of the release 1.3 ECO database of run r17; the Liberty models, the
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
build of run r17, which run r18 gave again, in `runs/r17_timing.txt`, `runs/r17_ir.txt`, `runs/r17_mbist.txt` and `runs/r17_macro_paths.txt` (release 1.2: `runs/r16_*`, release 1.1: `runs/r13_*`).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), release (`release.rst`) |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them |
| `sim/` | Simulation models of the two SRAM macros and the clock-gate cell |
| `model/` | Reference model of the arithmetic and the cycle budget |
| `tb/` | Top-level testbench and unit testbenches |
| `tests/` | Vector sets written by `tests/gen_cases.py`, and failing inputs of the project's own checks |
| `eco/` | Releases 1.2 and 1.3: the RTL, model and testbench patches, the spare plan, the keep-outs and the make rules of the ECO |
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
and four-state checks with their failing cases. It then applies the patches
of releases 1.2 and 1.3 to a copy of the sources and plants the four faults
of the ECO configuration (`signoff run signoff/gpm_preselector_eco.toml
--only lock,faults`), first and alone, since the faults are planted in a
copy of the build folder. Next it runs `signoff run
signoff/gpm_preselector_eco.toml --only lock,design,bench,coverage,mutants`
on the patched copy and `signoff run signoff/gpm_preselector.toml --only
lock,design,bench,coverage,mutants` beside synthesis, builds the flow
through legal placement beside the rank-latency, four-state and ring unit
checks of the patched copy (`make eco-src-checks`), and runs the floorplan
check and its three failing cases beside `signoff run --early` on the
placed database. On a clone of commit 78b927f with an empty build folder and
an empty HOME, `.ci/run` passed in 932 s (16 minutes) at nice 15, beside the
ECO build and views of run r17, on a clone of commit e3b5946 in 1,034 s
beside a `make signoff`, and on a clone of commit ab17386 in 951 s beside
the flow of run r18; the aim of the specification is 20 minutes. The
first attempt on e3b5946 stopped after 365 s: sign-off's mutants check
could not start one bench run ("prlimit: failed to execute ...: Text file
busy"), a race inside the command that the next attempt did not meet.

`make signoff` rebuilds the flow from a clean checkout to GDS (`make gds
final views`), runs every sign-off check of release 1.1 with `--record`,
and then the project's own checks, each beside its failing case:
`scan-check`, `figures-check` (SLVT share, utilization, IR drop in mbist,
spares near the release 1.2 change), `xprop`, `rank-latency`, `pins-check`
and `macro-paths-check` with `macro-paths-test`. Beside that sign-off it
builds the ECO on the final database (`make eco eco-gds eco-views
eco-report`), and then runs `signoff run signoff/gpm_preselector_eco.toml
--record` beside the own checks of the ECO: on the patched copy
`eco-rank-latency-test`, `eco-xprop-test` and `eco-unit` (the ring unit
testbench with its reset sweep), and on the ECO database `eco-markers`,
`eco-stage-test`, `eco-check-test`, `eco-scan-check`,
`eco-figures-check`, `eco-pins-check`, `eco-frozen-test` and
`eco-macro-paths`. The two sign-offs do not run side by side, because the
router-marker check beside them ran out of memory in run r17. From an empty
build folder the command took 139 minutes in run r18: the flow of release
1.1 to its views 75 minutes (detailed routing 29 minutes and 32.3 GB),
the release 1.1 sign-off beside the ECO build 64 minutes, and the ECO
sign-off 40 minutes. `make unit` runs every unit testbench.

## Checks that do not apply

Five sign-off checks have nothing to judge in this block, and read N/A with
the command's own reason:

| Check | Reason given by the command |
|---|---|
| antenna | the kit has no antenna rules |
| frozen | the configuration freezes nothing (the ECO configuration, `signoff/gpm_preselector_eco.toml`, holds its own `[frozen]` table against release 1.1) |
| levels | no macro is a hardened block with a gds and no netlist (the block is flat) |
| faults | no `[[fault]]` is listed for this run (the ECO configuration plants four faults of the changes) |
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

Release 1.3 closes with no open sign-off check. Its ECO route starts from
five committed keep-outs, where the router's own check marked patterns of
one net (two via enclosures on a short wire read as facing line ends) that
the same check marks 254 times on release 1.1 and that sign-off's DRC
passes (run records r16 and r17). Rank latency, the
four-state check and the ring sweep run on the patched copy; the rank
latency of release 1.1 stays that of its own sources. The macro-path
figures rest on the typical SRAM view. The timing of the handshake relies on
a `clk_ring` cycle of more than four `clk_core` cycles (gpm_preselector
interface specification, section 6.3), which holds at 10 ns and 943 ps and
which the bench checks only at those periods.
