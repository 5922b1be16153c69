# Libourne-BF

Libourne-BF is a time-domain uplink MVDR beamformer for eight antennas,
hardened as one flat ASAP7 block (`libourne_bf`) at 1.1 GHz at the slow
corner. It takes one 256-bit sample beat every 16 cycles or more, tracks the
inverse of the spatial covariance by rank-one Sherman-Morrison updates on two
complex MAC lanes, recomputes the distortionless weights of two beams at each
symbol edge, and applies them at a constant latency of 25 cycles. A windowed
covariance estimate is readable over APB3 on its own 250 MHz clock. The block
holds five register-file macros and about 63,000 standard cells, on a die of
179.82 um by 119.88 um.

![Placed layout: cell density, register files (yellow) and M9 supply straps](runs/libourne_bf_floorplan.png)

**Status: release 1.1 is signed off.** Release 1.1 is release 1.0.1 with
ECO 1, which adds `AUTO_RESEED` (a reseed of its own after a skipped
update) by a script stage on the routed release layout that moves no cell
(`runs/eco1.rst`). `make signoff` on a clean checkout of commit `0b410e0`
rebuilds both layouts and ends SIGNOFF PASS on both configurations
(`signoff/libourne_bf.toml` for release 1.0.1 and
`signoff/libourne_bf_eco1.toml` for release 1.1), with 29 and 30 checks passed (the ECO adds `frozen`), and every
check of the project's own passes on both. `signoff run
signoff/libourne_bf_eco1.toml --release` passes on the same checkout, and
four instances of the release 1.1 abstract read into a test top without a
violation and time clean in the functional and the shift mode. The table at
the end lists the weaknesses that remain, none of which a check fails on.

## Targets and results

Every figure below is of the release 1.1 layout and comes from run
release-1.1 of the run table (`runs/README.rst`), one `make signoff` on a
clean checkout of commit `0b410e0`, the sources of release 1.1. The
figures of release 1.0.1, which the same run gave again to the last digit,
stand beside them in `runs/eco1.rst`, section 4. `signoff` marks the
sign-off command's own checks on the ECO configuration (figures in
`runs/signoff.csv`, excerpts in `runs/signoff_eco1_release-1.1.txt`, worst
paths in `runs/eco1_worst_paths.txt`); the `make` targets are the
project's own checks, which the same `make signoff` runs on the same
layout (`make eco1-checks`, `make eco1-fourstate`).

| Target | Limit | Measured | Check |
|---|---|---|---|
| clk_core period, SS | 0.909 ns | setup slack +29.4 ps (func), +511.3 ps (shift) | signoff |
| Hold, SS and FF | met | +15.2 ps (SS), +8.4 ps (FF) | signoff |
| pclk | 4.0 ns | met in both modes, worst setup slack +787.2 ps (func, SS) | signoff |
| Port budgets | 360 ps in, 450 ps out, 2.0 ns APB | met (sdc, slack) | signoff |
| clk_core insertion delay | 350 ps | 211.5 ps SS, 158.8 ps TT, 129.5 ps FF | make check-clocks |
| clk_core skew | 80 ps | 22.5 ps SS, 21.1 ps TT, 22.1 ps FF | make check-clocks |
| Modes | func, shift | both timed at SS, TT, FF | signoff |
| Full scan | 8 chains | 8 chains, 11,780 flops, flushed | make scan-flush |
| Outline | 3:2, long side east-west, fixed at RTL freeze | 179.82 um x 119.88 um (21,557 um2) | signoff (goals), make check-floorplan-final |
| Utilization | 54% | 54.5% | make check-floorplan-final |
| Pin edges | samples W, beams E, APB and scan N | every port on its edge | make check-floorplan-final |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, power M8-M9 | signoff (routing) |
| SLVT share | 28% of cells | 0.0% | make check-vt |
| Static drop, SRAM at Liberty power + 2 mW | 2% per rail | 1.27% VDD, 1.00% VSS | signoff (ir) |
| Bit slices | within 1 um | 1,443 registers, none moved beyond 1 um | make check-slices |
| Sample spacing | 16 cycles | 16 | signoff (bench) |
| Latency | at most 28, constant | 25 to 25 | signoff (bench) |
| Update cycles x lanes | 256 | 107 x 2 = 214 | signoff (bench) |
| Cells | at most 100,000, twice the estimate | 63,348 after synthesis of the patched sources, 72,256 placed | signoff (size, placement) |
| DRC, LVS, antennas | clean | 0 markers beyond a stock block's, LVS trace clean, no antenna rules in the kit | signoff |
| Coverage | 90% lines and branches | 99.7% lines, 99.5% branches | signoff |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 caught; survivors 16 and 94 proved equivalent at their unit boundary (`make prove-mutants`) | signoff |
| Power at the workload | \- | 63.7 mW (40.3 mW in the register files) | signoff |
| Top-level read-in of the abstract | no violation | four instances, every check passed in both modes (run readin-8) | make eco1-readin |
| ECO goals | at most 163 cells added, 48 removed, 0 resized, 0 moved, 892 nets rerouted; setup slack at least 29 ps, hold 8 ps; clock latency at most 203.6 ps, skew 26.8 ps | 163, 48, 0, 0, 575; +29.4 ps, +8.4 ps; 201.4 ps, 24.6 ps | signoff (goals, frozen) |

The sign-off DRC runs the kit's deck on 44 of the die's 216 windows, drawn
by the command. Eight more draws on the release 1.1 layout (`--seed 2` to
`9`, `--only drc`) also passed; the nine together checked 175 of the 216
windows and 17 of the 19 that hold the ECO's new cells (`runs/eco1.rst`,
section 4).

## Releases

| Release | Sources | Runs | Verdict |
|---|---|---|---|
| 1.0 | `7254c65` | release-1 (`make signoff`, SIGNOFF PASS), readin-3 (`make readin`, passed), release-check (`signoff run --release`, SIGNOFF PASS) | signed off |
| 1.0.1 | `c9d6ec3` | release-1.0.1 (`make signoff`, SIGNOFF PASS), readin-7 (`make readin`, both modes passed), release-check-1.0.1 (`signoff run --release`, SIGNOFF PASS) | signed off; same layout as 1.0, with shift-mode views, the view check, reset sweeps over every channel and the worst paths recorded |
| 1.1 | `0b410e0` | release-1.1 (`make signoff`, SIGNOFF PASS on both configurations), readin-8 (`make eco1-readin`, both modes passed), release-check-1.1 (`signoff run signoff/libourne_bf_eco1.toml --release`, SIGNOFF PASS) | signed off; ECO 1 (`AUTO_RESEED`) on the routed layout of 1.0.1, no cell moved, same abstract; views from `make eco1-handoff` (`doc/integration.rst`, section 13) |

## Building

The tools that run each step, and their versions, are listed in
`tools/README.rst`. Besides them the build needs the `signoff` command, the
open tools of the machine (OpenROAD, KLayout, Verilator, Yosys, SymbiYosys)
and Python 3.11 with pytest.

| Command | Result |
|---|---|
| `make ci` | the test command of CI: model tests, sign-off lock, design, bench, coverage and mutants, synthesis through global placement with the floorplan check, equivalence of the placed netlist, early sign-off, and ECO 1's patched copy with its model tests, design and bench checks |
| `make synth` | netlist in `build/synth/` |
| `make floorplan`, `make place`, `make route`, `make eco` | layout stages in `build/flow/`, each from the saved database of the one before |
| `make ir-estimate` | static drop of the grid of a saved stage, judged at the floorplan |
| `make gds`, `make handoff` | GDS, abstract LEF, Liberty per corner and mode, netlists, SPEF, SDC of both modes, clock reports, slice files and a manifest in `build/handoff/` |
| `make view-check` | the port arcs of the Liberty views against the block timed flat, at SS and FF in both modes (also run by `make handoff`) |
| `make readin` | the hand-off views read into a test top of four instances and checked, timed in both modes at SS and FF |
| `make signoff` | every stage from a clean checkout, the hand-off views, the project's own checks and the whole sign-off run, for release 1.0.1 and then for ECO 1 (release 1.1) |
| `make eco1-source`, `make eco1-synth` | the patched copy of the sources in `build/eco1/src`, and its synthesis (`eco/README.rst`) |
| `make eco1-layout`, `make eco1-gds` | the ECO stage on the routed release database, and its GDS, in `build/eco1/flow/` |
| `make eco1-checks`, `make eco1-fourstate` | the project's checks on the ECO layout, and the four-state simulation of the patched RTL and the ECO netlist |
| `make eco1-handoff`, `make eco1-readin`, `make eco1-views-diff` | the views of release 1.1 in `build/eco1/handoff/`, their read-in, and their port arcs against those of release 1.0.1 |
| `make eco1-signoff`, `make eco1-picture` | the ECO configuration's sign-off run (all checks with `ECO1_GROUPS=`), and the picture of the ECO region |
| `make excerpts` | the run excerpts of `runs/` from the log of `make signoff`, the ECO's part in its own file |
| `make prove-mutants` | equivalence proofs of surviving mutants (not in CI) |

`build/` is a scratch folder and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, arithmetic bit for bit, schedule, resets, memories, floorplan and clocking |
| `doc/interface.rst` | ports, register map and what is seen at them |
| `doc/design_review.rst` | findings against the plan, their fixes and the tests that cover them |
| `doc/model.rst` | the reference model and its checks |
| `doc/testbench.rst` | the test plan and its results |
| `doc/constraints.rst` | budgets, margins and every timing exception |
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock trees, routing and hand-off |
| `doc/checks.rst` | the scan flush and the four-state reset simulation |
| `doc/integration.rst` | integration of the block at the top level |
| `eco/README.rst` | the patches of ECO 1 and their targets |
| `runs/README.rst` | table of runs and their records |

## RTL freeze

The RTL is frozen from the commit that declares it in this file. The first
routed layout of the final RTL (run signoff-3) had 10,660 um2 of standard
cells, 774.6 um2 of macros and, with the taps, 11,511 um2 in a core of
21,816 um2 (52.8%). At 54% that area needs a core of 21,316 um2, and the
outline was fixed to a 3:2 die of 179.82 um by 119.88 um (21,557 um2) with a
core of 178.74 um by 118.80 um, which the release layout fills to 54.4%.
Later RTL changes need a reason from a report, a review or a failing test.
Since release 1.0.1 `rtl/` is locked: a change of function comes as an ECO,
a patch in `eco/` that `make` applies to a copy, laid into the routed
release layout by a script stage.

## Open items and weaknesses

| Item | State |
|---|---|
| Register-file views | The kit has a typical Liberty view and no layout for the register files. Their timing at SS and FF, their power and the drop at their pins are estimates, and the GDS holds them as empty cells. |
| DRC coverage | The sign-off deck runs on 44 of the die's 216 windows a draw. Three draws on the release 1.0 layout and nine on the release 1.1 layout (175 of the 216 windows) passed; the whole die was not checked at once. |
| Clock trunk rule | Double spacing only, because M5 to M7 have no double-width rule. |
| Mutant proofs | Survivors 16 and 94 are proved equivalent at the boundary of their unit. The step to the whole block rests on reading the RTL (`doc/testbench.rst`, section 4.1). |
| Update skip | The diagonal leakage does not keep the inverse positive definite against every input: 18 chosen snapshots after a reseed drive `d` negative. The block then skips the update and sets `UPDATE_SKIPPED`, as specified. With `AUTO_RESEED` set (release 1.1) it reseeds in the next slot by itself; with it clear, software must reseed as in release 1.0. |
| ECO 1 wiring | The router moved the wires of 129 nets that the ECO stage did not touch, one `pclk` clock leaf among them, while it routed the 446 touched nets. Their timing is in the sign-off figures, but their wires are not those of release 1.0.1 (`runs/eco1.rst`, section 3). |
| ECO 1 checks | The stage's own check that no release cell moved was not seen to fail; sign-off's `frozen` placement item and `cells_moved` goal judge the same and passed. Two of the 19 DRC windows that hold new cells were in none of the nine draws. The mutation draw of the ECO configuration has one mutant on a changed line and none in the new slot rule, which the directed checks of `doc/testbench.rst`, section 8, cover. |
| ECO 1 timing | The copied gates lengthen the worst `pclk` path by 127.5 ps of slack (+787.2 ps left) and the APB input setup arcs of the views by up to 171.2 ps at SS (`doc/integration.rst`, section 13). |
| Hand-off command | `make handoff` writes the views of release 1.0.1 from the frozen release layout; the views of release 1.1 come from `make eco1-handoff` into `build/eco1/handoff/`, and `make eco1-readin` reads those. |
| Four-state check | A lost reset on a register that is loaded in every cycle is known again before its reset ends and is not seen. |
| Reset sweeps | Every channel is swept under each reset and both together, but under `presetn` only `ENABLE` of a command payload is observed, and six copies each missing one status-channel reset pass every run, because another reset does the same work (`doc/testbench.rst`, section 7). |
| Read-in | Checked by the router's checker alone. Shift mode is timed through the models with the top's wires ideal; the routed top is timed in the functional mode. `scan_en` is a top port. |
