# gpm_preselector

The geometric-partition (GPM) preselector of a VVC encoder pipe. For each
coding unit it votes the gradients of the source CTU into the 64 GPM modes,
ranks the best four, and costs each of them by blended 8x8 SATD against a
pair of inter candidates in both orders. It is one flat ASAP7 block at
1.06 GHz (943 ps) with 24 SRAM macros, memory BIST and 16 scan chains, on an
L-shaped outline whose northeast corner belongs to motion compensation.

![Placed block, run r05](runs/r05_place.png)

The block is not signed off. The flow runs through the clock tree and global
routing, where setup and hold are met; detailed routing, extraction and the
full sign-off run are still to come.

## Targets and results

Each figure names the run that measured it and the commit it ran on. Bench
figures come from the sign-off bench check on the RTL, layout figures from
the placed block of run r05 (ideal clocks), both from the CI run of commit
67e3b36 on a clean checkout. Run r06 took the placement of r04 through the
clock tree and global routing with the scripts of the commit that adds them.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Three CU depths of a CTU | at most 8,192 cycles | 7,680 | bench `workload`, 67e3b36 |
| One 64x64 CU with its pair load | at most 2,560 cycles | 2,560 | bench `cu64`, 67e3b36 |
| MBIST session, start to done | at most 8,000 cycles | 2,789 | bench `bist_pass`, 67e3b36 |
| Rank latency after the last vote | at most 12 cycles | 11 | `rank_tb`, 67e3b36 |
| Setup at SS, 943 ps | slack at least 0 | -36.0 ps at placement (ideal clocks); +2.8 ps at global route | r05, 67e3b36; r06 |
| Hold at SS and FF | slack at least 0 | +12.0 ps SS, +3.0 ps FF at global route | r06 |
| SLVT share of cells | at most 32% | 15.3% | r05, 67e3b36 |
| Static IR drop, func and mbist | at most 3% per rail | not measured | |
| Scan chains | 16 of at most 800 flops | 16, longest 786 | r05, 67e3b36 |
| Starting utilization of the L core | 54% | 53.9% at sizing, 55.3% placed | r05, 67e3b36 |
| Cells | about 50,000, at most 100,000 | 82,492 | r05, 67e3b36 |
| Bench coverage | 90% lines and branches | 99.2% lines, 99.0% branches | sign-off coverage, 67e3b36 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, 67e3b36 |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them |
| `sim/` | Simulation models of the two SRAM macros |
| `model/` | Reference model of the arithmetic and the cycle budget |
| `tb/` | Top-level testbench and unit testbenches |
| `tests/` | Vector sets written by `tests/gen_cases.py`, and test inputs of the flow checks |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `mbist.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | Floorplan and scan check of the placed block |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Run table and run records |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD with OpenSTA,
Verilator, Python 3, GNU make and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. The installed
`signoff` command is the project's sign-off; only its SIGNOFF PASS signs the
block off.

## Test command

```
make ci
```

It runs the reference model's self-test, checks that the vector sets equal
their generator's output, runs the rank testbench, runs
`signoff run signoff/gpm_preselector.toml --only lock,design,bench,coverage,mutants`
beside the flow through legal placement with the floorplan check and its
failing case, and then `signoff run --early` on the placed database.
`make unit` runs every unit testbench; `make place` runs the flow alone, and
`make cts grt` continues it through the clock tree and global routing.

## Open items

What is not met stands in `signoff/pending` with its figure. The model's
self-test lists 156 straight-edge cases that the two-sample gradient grid
cannot rank, each of a known kind; the rest of its checks pass.

Three mutants survive the bench. Two change no output: an extra BIST read
of the source memories in the first and last cycles of a session
(`mem_array.sv`, the reset value of `src_bist_ce`), whose data nothing uses,
and a one-cycle hold of the CU row in the vote (`vote.sv`, `cu_y4`) in a
cycle where it is not read. The third ties the test enable of the refine
clock gate high, which only keeps the clock running.
