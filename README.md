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

**Status: release 1.0.1 is signed off.** `make signoff` on a clean checkout
of commit `c9d6ec3` ends SIGNOFF PASS with 29 checks passed, every check of
the project's own passes, `signoff run --release` passes on the same
checkout, and four instances of the abstract read into a test top without a
violation and time clean in the functional and the shift mode. The layout
is the one of release 1.0. The table at the end lists the weaknesses that
remain, none of which a check fails on. ECO 1 (release 1.1) is in progress
and not signed off.

## Targets and results

Every figure below comes from run release-1.0.1 of the run table
(`runs/README.rst`), one `make signoff` on a clean checkout of commit
`c9d6ec3`, the sources of release 1.0.1, and each equals the figure of
release-1 on release 1.0 (`runs/release_1.0.1.rst`). `signoff` marks the
sign-off command's own checks (figures in `runs/signoff.csv`, excerpts in
`runs/signoff_release-1.0.1.txt`, worst paths in
`runs/libourne_bf_worst_paths.txt`); the `make`
targets are the project's own checks, which the same `make signoff` runs on
the same layout.

| Target | Limit | Measured | Check |
|---|---|---|---|
| clk_core period, SS | 0.909 ns | setup slack +29.4 ps (func), +511.3 ps (shift) | signoff |
| Hold, SS and FF | met | +15.2 ps (SS), +8.3 ps (FF) | signoff |
| pclk | 4.0 ns | met in both modes | signoff |
| Port budgets | 360 ps in, 450 ps out, 2.0 ns APB | met (sdc, slack) | signoff |
| clk_core insertion delay | 350 ps | 211.4 ps SS, 158.6 ps TT, 129.4 ps FF | make check-clocks |
| clk_core skew | 80 ps | 22.5 ps SS, 21.0 ps TT, 22.0 ps FF | make check-clocks |
| Modes | func, shift | both timed at SS, TT, FF | signoff |
| Full scan | 8 chains | 8 chains, 11,773 flops, flushed | make scan-flush |
| Outline | 3:2, long side east-west, fixed at RTL freeze | 179.82 um x 119.88 um (21,557 um2) | signoff (goals), make check-floorplan-final |
| Utilization | 54% | 54.4% | make check-floorplan-final |
| Pin edges | samples W, beams E, APB and scan N | every port on its edge | make check-floorplan-final |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, power M8-M9 | signoff (routing) |
| SLVT share | 28% of cells | 0.0% | make check-vt |
| Static drop, SRAM at Liberty power + 2 mW | 2% per rail | 1.27% VDD, 1.00% VSS | signoff (ir) |
| Bit slices | within 1 um | 1,443 registers, none moved beyond 1 um | make check-slices |
| Sample spacing | 16 cycles | 16 | signoff (bench) |
| Latency | at most 28, constant | 25 to 25 | signoff (bench) |
| Update cycles x lanes | 256 | 107 x 2 = 214 | signoff (bench) |
| Cells | at most 100,000, twice the estimate | 62,924 after synthesis, 72,141 placed | signoff (size, placement) |
| DRC, LVS, antennas | clean | 0 markers beyond a stock block's, LVS trace clean, no antenna rules in the kit | signoff |
| Coverage | 90% lines and branches | 99.7% lines, 99.4% branches | signoff |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 caught; survivors 16 and 94 proved equivalent at their unit boundary (`make prove-mutants`) | signoff |
| Power at the workload | \- | 63.7 mW (40.3 mW in the register files) | signoff |
| Top-level read-in of the abstract | no violation | four instances, every check passed in both modes (run readin-7) | make readin |

The sign-off DRC runs the kit's deck on 44 of the die's 216 windows, drawn
by the command. Two more draws on the same layout (`--seed 2` and `3`,
`--only drc`) also passed.

## Releases

| Release | Sources | Runs | Verdict |
|---|---|---|---|
| 1.0 | `7254c65` | release-1 (`make signoff`, SIGNOFF PASS), readin-3 (`make readin`, passed), release-check (`signoff run --release`, SIGNOFF PASS) | signed off |
| 1.0.1 | `c9d6ec3` | release-1.0.1 (`make signoff`, SIGNOFF PASS), readin-7 (`make readin`, both modes passed), release-check-1.0.1 (`signoff run --release`, SIGNOFF PASS) | signed off; same layout as 1.0, with shift-mode views, the view check, reset sweeps over every channel and the worst paths recorded |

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
| `make signoff` | every stage from a clean checkout, the hand-off views, the project's own checks and the whole sign-off run |
| `make excerpts` | the run excerpts of `runs/` from the log of `make signoff` |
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
| `runs/README.rst` | table of runs and their records |

## RTL freeze

The RTL is frozen from the commit that declares it in this file. The first
routed layout of the final RTL (run signoff-3) had 10,660 um2 of standard
cells, 774.6 um2 of macros and, with the taps, 11,511 um2 in a core of
21,816 um2 (52.8%). At 54% that area needs a core of 21,316 um2, and the
outline was fixed to a 3:2 die of 179.82 um by 119.88 um (21,557 um2) with a
core of 178.74 um by 118.80 um, which the release layout fills to 54.4%.
Later RTL changes need a reason from a report, a review or a failing test.

## Open items and weaknesses

| Item | State |
|---|---|
| Register-file views | The kit has a typical Liberty view and no layout for the register files. Their timing at SS and FF, their power and the drop at their pins are estimates, and the GDS holds them as empty cells. |
| DRC coverage | The sign-off deck runs on 44 of the die's 216 windows a draw. Three draws on the release layout passed; the whole die was not checked at once. |
| Clock trunk rule | Double spacing only, because M5 to M7 have no double-width rule. |
| Mutant proofs | Survivors 16 and 94 are proved equivalent at the boundary of their unit. The step to the whole block rests on reading the RTL (`doc/testbench.rst`, section 4.1). |
| Update skip | The diagonal leakage does not keep the inverse positive definite against every input: 18 chosen snapshots after a reseed drive `d` negative. The block then skips the update and sets `UPDATE_SKIPPED`, as specified, and software must reseed. |
| Four-state check | A lost reset on a register that is loaded in every cycle is known again before its reset ends and is not seen. |
| Reset sweeps | Every channel is swept under each reset and both together, but under `presetn` only `ENABLE` of a command payload is observed, and six copies each missing one status-channel reset pass every run, because another reset does the same work (`doc/testbench.rst`, section 7). |
| Read-in | Checked by the router's checker alone. Shift mode is timed through the models with the top's wires ideal; the routed top is timed in the functional mode. `scan_en` is a top port. |
