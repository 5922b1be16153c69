# Libourne-BF

Libourne-BF is a time-domain uplink MVDR beamformer for eight antennas,
hardened as one flat ASAP7 block (`libourne_bf`) at 1.1 GHz at the slow
corner. It takes one 256-bit sample beat every 16 cycles or more, tracks the
inverse of the spatial covariance by rank-one Sherman-Morrison updates on two
complex MAC lanes, recomputes the distortionless weights of two beams at each
symbol edge, and applies them at a constant latency of 25 cycles. A windowed
covariance estimate is readable over APB3 on its own 250 MHz clock. The block
holds five register-file macros and about 55,000 standard cells, on a die of
179.82 um by 119.88 um, and draws 34.0 mW at its workload.

![Placed layout: cell density, register files (yellow) and M9 supply straps](runs/libourne_bf_floorplan.png)

**Status: release 1.3.1 is signed off.** Release 1.3.1 changes tests,
proofs and records, and releases the layout of release 1.3 again: a clean
`make signoff` of commit `96cf66a` rebuilt it from RTL, and the new layout
identity check found its netlists and DEF equal byte for byte to those of
release 1.3 and its GDS equal but for the writer's dates. It ended SIGNOFF
PASS on `signoff/libourne_bf.toml` with 29 checks, every check of the
project's own passed, and `signoff run signoff/libourne_bf.toml --release`
passed on the same build. The eleven survivors of the review mutation
draws of release 1.2 and the survivors of new draws with seeds 2 to 5 each
have a test, a proof or a written reason (`doc/testbench.rst`, sections 4.5
and 4.6), and three of them stay open. The kit's DRC deck, which sign-off
runs on 44 windows a draw, has now checked 213 of the die's 216 windows in
29 passing draws. Release 1.3 added clock gating to release 1.2, a gate
ahead of each register-file clock pin and 536 gates that synthesis puts in
place of enable multiplexers, and its power at the workload fell from
64.28 mW to 33.99 mW against the project's goal of 40.0 mW
(`runs/release_1.3.rst`, `runs/power.rst`, `runs/clock_gates.rst`). The
table at the end lists the weaknesses that remain. No sign-off check fails
on them; the one project target that fails is `make prove-survivors2`, on
the undecided proof of survivor s4-105, which CI leaves out.

## Targets and results

Every figure below is of the release 1.3 layout, which release 1.3.1
releases again, and comes from run release-1.3.1 of the run table
(`runs/README.rst`), one `make signoff` on a clean checkout of commit
`96cf66a`, the sources of release 1.3.1. Every sign-off figure equals that
of run release-1.3 (`runs/release_1.3.1.rst`, section 3), and the figures
of release 1.2 stand beside them in `runs/release_1.3.rst`, section 3.
`signoff` marks the sign-off command's own checks (figures in
`runs/signoff.csv`, excerpts in `runs/signoff_release-1.3.1.txt`, worst
paths in `runs/libourne_bf_worst_paths.txt`); the `make` targets are the
project's own checks, which the same `make signoff` runs on the same
layout.

| Target | Limit | Measured | Check |
|---|---|---|---|
| clk_core period, SS | 0.909 ns | setup slack +32.0 ps (func), +483.7 ps (shift) | signoff |
| Hold, SS and FF | met | +29.3 ps (SS), +7.9 ps (FF) | signoff |
| Clock-gate enables | met in both modes | setup +117.6 ps (func, SS), hold +20.8 ps (func, FF), 550 gates | signoff (slack) |
| pclk | 4.0 ns | met in both modes, worst setup slack +823.8 ps (func, SS) | signoff |
| Port budgets | 360 ps in, 450 ps out, 2.0 ns APB | met (sdc, slack) | signoff |
| clk_core insertion delay | 350 ps | 246.8 ps SS, 184.2 ps TT, 148.3 ps FF, gated sinks included | make check-clocks |
| clk_core skew | 80 ps | 41.8 ps SS, 34.9 ps TT, 31.2 ps FF | make check-clocks |
| Modes | func, shift | both timed at SS, TT, FF | signoff |
| Full scan | 8 chains | 8 chains, 11,780 flops, flushed | make scan-flush |
| Outline | 3:2, long side east-west, fixed at RTL freeze | 179.82 um x 119.88 um (21,557 um2) | signoff (goals), make check-floorplan-final |
| Pins | those of release 1.1 | 429 pins, every shape and the order of each edge as in release 1.1 | make handoff (pin check) |
| Utilization | 54% | 51.8% | make check-floorplan-final |
| Pin edges | samples W, beams E, APB and scan N | every port on its edge | make check-floorplan-final |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, power M8-M9 | signoff (routing) |
| SLVT share | 28% of cells | 0.0% | make check-vt |
| Static drop, SRAM at Liberty power + 2 mW | 2% per rail | 0.64% VDD, 0.63% VSS | signoff (ir) |
| Bit slices | within 1 um | 1,444 registers, none moved beyond 1 um | make check-slices |
| Sample spacing | 16 cycles | 16 | signoff (bench) |
| Latency | at most 28, constant | 25 to 25 | signoff (bench) |
| Update cycles x lanes | 256 | 107 x 2 = 214 | signoff (bench) |
| Cells | at most 100,000, twice the estimate | 55,069 after synthesis, 64,284 placed | signoff (size, placement) |
| DRC, LVS, antennas | clean | 0 markers beyond a stock block's, LVS trace clean, no antenna rules in the kit | signoff |
| Coverage | 90% lines and branches | 99.7% lines, 99.5% branches | signoff |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 caught; survivors 16 and 94 proved equivalent at their unit boundary (`make prove-mutants`); draws with seeds 2 to 5 (runs mut131-s2 to mut131-s5) caught 28, 26, 29 and 28 of 30 and 18, 17, 19 and 18 of 20 | signoff |
| Layout of release 1.3 | equal | synthesized and routed netlists and DEF equal byte for byte, GDS equal with its dates zeroed | make layout-identity |
| Four-state reset | no unknown control output | RTL: 200 registers known; routed netlist: 209 registers known | make fourstate, make fourstate-netlist |
| Power at the workload | 40.0 mW (goal of release 1.3) | 33.99 mW (17.14 mW in the register files, 10.00 mW of it the fixed adder) | signoff (power, goals) |
| Top-level read-in of the abstract | no violation | four instances, every check passed in both modes (run readin-10) | make readin |

The sign-off DRC runs the kit's deck on 44 of the die's 216 windows, drawn
by the command with a weight on signal wire. On the release 1.3 layout,
which release 1.3.1 releases again, the default draw, the extra draws of
release 1.3 (`--seed 2` and `3`) and 26 more (`--seed N --only drc`, runs
drc-1.3.1-s4 to drc-1.3.1-s200) all passed and checked 213 of the 216
windows (`flow/drc_windows.py`, `runs/drc_release-1.3.1.txt`). Three
windows at the die's edges with few wires were in no draw of 417 seeds
scanned (`runs/release_1.3.1.rst`, section 4); the router's own check
covers the whole die.

## Releases

| Release | Sources | Runs | Verdict |
|---|---|---|---|
| 1.0 | `7254c65` | release-1 (`make signoff`, SIGNOFF PASS), readin-3 (`make readin`, passed), release-check (`signoff run --release`, SIGNOFF PASS) | signed off |
| 1.0.1 | `c9d6ec3` | release-1.0.1 (`make signoff`, SIGNOFF PASS), readin-7 (`make readin`, both modes passed), release-check-1.0.1 (`signoff run --release`, SIGNOFF PASS) | signed off; same layout as 1.0, with shift-mode views, the view check, reset sweeps over every channel and the worst paths recorded |
| 1.1 | `0b410e0` | release-1.1 (`make signoff`, SIGNOFF PASS on both configurations), readin-8 (`make eco1-readin`, both modes passed), release-check-1.1 (`signoff run signoff/libourne_bf_eco1.toml --release`, SIGNOFF PASS) | signed off; ECO 1 (`AUTO_RESEED`) on the routed layout of 1.0.1, no cell moved, same abstract; views from `make eco1-handoff` (`doc/integration.rst`, section 13) |
| 1.2 | `0e0402b` | release-1.2 (`make signoff`, SIGNOFF PASS), record-1.2 and record-1.2-b (`signoff run --record` before and after it, the same figures), readin-9 (`make readin`, both modes passed), release-check-1.2 (`signoff run --release`, SIGNOFF PASS), equiv-1.1 (`make equiv-netlists`, equivalent) | signed off; ECO 1 folded into the sources and the block built again from RTL on the same floorplan; same pins as 1.1 (`doc/integration.rst`, section 14) |
| 1.3 | `db07925` | release-1.3 (`make signoff`, SIGNOFF PASS, power goal met), record-1.3 (`signoff run --record` before it), readin-10 (`make readin`, both modes passed), release-check-1.3 (`signoff run --release`, SIGNOFF PASS), equiv-1.2 (`make equiv-release`, equivalent), power-1.3 (`make power-baseline`) | signed off; clock gating of the register files and of seldom-loaded registers, 33.99 mW at the workload against 64.28 mW; same abstract as 1.2 (`doc/integration.rst`, section 15) |
| 1.3.1 | `96cf66a` | release-1.3.1 (`make signoff`, SIGNOFF PASS, layout identity passed), release-check-1.3.1 (`signoff run --release`, SIGNOFF PASS), mut131-s2 to mut131-s5 (`--only mutants --seed N`, all passed the bars), drc-1.3.1-s4 to drc-1.3.1-s200 (26 DRC draws, all passed, 213 of 216 windows with the earlier ones), ci-1.3.1 | signed off; tests, proofs and records only, the layout of release 1.3 released again (`runs/release_1.3.1.rst`) |

Release 1.1 can be rebuilt: `git checkout 0b410e0 && make signoff` on a
clean checkout builds release 1.0.1 and its ECO and signs off both. At that
commit the lock of the project held the RTL of release 1.0 (`rtl/` was
locked, and ECO 1 lived as patches in `eco/`). In release 1.2 the lock
held the limits file alone, in release 1.3 it also held the testbench
and its cases, and from release 1.3.1 it holds the limits file alone
again. Release 1.2 is rebuilt by `git checkout 0e0402b
&& make signoff`, and `make equiv-release` synthesizes it again on the way.

## Building

The tools that run each step, and their versions, are listed in
`tools/README.rst`. Besides them the build needs the `signoff` command, the
open tools of the machine (OpenROAD, KLayout, Verilator, Yosys, SymbiYosys)
and Python 3.11 with pytest.

| Command | Result |
|---|---|
| `make ci` | the test command of CI: model tests, sign-off lock, design, bench, coverage and mutants, synthesis through global placement with the floorplan check, equivalence of the placed netlist, early sign-off, and the decided survivor and counter proofs with every counterexample check (`make ci-formal`) |
| `make synth` | netlist in `build/synth/` |
| `make floorplan`, `make place`, `make route`, `make eco` | layout stages in `build/flow/`, each from the saved database of the one before |
| `make ir-estimate` | static drop of the grid of a saved stage, judged at the floorplan |
| `make gds`, `make handoff` | GDS, abstract LEF, Liberty per corner and mode, netlists, SPEF, SDC of both modes, clock reports, slice files and a manifest in `build/handoff/`; the abstract must keep the pins of release 1.1 (`flow/pins_release_1.1.tsv`) |
| `make view-check` | the port arcs of the Liberty views against the block timed flat, at SS and FF in both modes (also run by `make handoff`) |
| `make views-diff VIEWS_BEFORE=DIR` | the port arcs of the views against those of an earlier hand-off |
| `make readin` | the hand-off views read into a test top of four instances and checked, timed in both modes at SS and FF |
| `make signoff` | every stage from a clean checkout, the hand-off views, the project's own checks and the whole sign-off run |
| `make layout-identity` | the synthesized and routed netlists, DEF and GDS of the build against those of release 1.3 (`runs/layout_identity_release-1.3.txt`), run by `make signoff` |
| `make equiv-netlists EQUIV_CANDIDATE=NETLIST` | the synthesized netlist proved equal to another netlist, register by register, with scan held off |
| `make equiv-release` | release 1.2 synthesized again from `0e0402b`, and this release's synthesized netlist proved equal to it, clock gates read as enables |
| `make path-slack` | setup slack of named paths on the final layout (`PATH_LIST`), by default the `pclk` readback path that ECO 1 lengthened |
| `make power-baseline` | `runs/power.rst` from the sign-off runs of both grades (`POWER_GRADES`), the enables' duty in a workload run of the RTL at each period and the slack of the register-file enables, by group beside release 1.3.1 (`runs/power_release-1.3.1.tsv`) with the notes of `flow/power_notes.rst`; `POWER_RANKED=1` at one grade estimates the changes still open and measures those of the earlier release |
| `make clock-gates`, `make picture-gates` | the clock gates by kind and unit, their fanout, placement and place in the tree against an earlier layout (`GATES_BEFORE`), and a picture of the clock nets with the gates marked |
| `make release-compare COMPARE_BEFORE=...` | the sign-off figures of the build beside those of an earlier release |
| `make excerpts` | the run excerpts of `runs/` from the log of `make signoff` |
| `make prove-mutants` | equivalence proofs of surviving mutants (not in CI) |
| `make prove-counters`, `make prove-counters-check` | step proofs of `SAMPLES`, `SWAPS` and `TICKS` from any state of their units, and counterexamples of the same proofs on copies with survivors s2-92, s3-1 and s3-29 |
| `make prove-survivors`, `make prove-survivors-check` | proofs of survivors s2-7, s2-19 and s2-90 of the review draws at their unit boundary, and the same flows ending in counterexamples on caught mutants and on the survivors without the rule each proof rests on |
| `make recip-sweep`, `make recip-case`, `make recip-case-check` | the reciprocal against survivor s2-8 and a caught mutant over every divisor, and the reseed run with one of the 162 divisors at which s2-8 differs, passing on the RTL and failing on s2-8 (the sweep alone in CI) |
| `make prove-datapath`, `make prove-datapath-check` | proofs of survivors s5-8 (weight row index) and s5-102 (lane 0 round valid) at their unit boundary, and the same flows ending in counterexamples on two broken copies |
| `make prove-survivors2`, `make prove-survivors2-check` | proofs of survivors s3-12 (weight write-clock gate) and s4-26 (beam accumulate valid) and of the lane rule of `lbf_sched`, with counterexamples on five broken copies; the proof of s4-105 is undecided, so the target fails, and CI runs the others |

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
| `runs/power.rst` | the power at the workload of release 1.4 by group at 1.1 and 1.25 GHz, beside release 1.3.1, generated by `make power-baseline` |
| `runs/clock_gates.rst` | the clock gates and tree levels of release 1.3 beside release 1.2, generated by `make clock-gates` |
| `runs/README.rst` | table of runs and their records |

## RTL freeze

The RTL is frozen from the commit that declares it in this file. The first
routed layout of the final RTL (run signoff-3) had 10,660 um2 of standard
cells, 774.6 um2 of macros and, with the taps, 11,511 um2 in a core of
21,816 um2 (52.8%). At 54% that area needs a core of 21,316 um2, and the
outline was fixed to a 3:2 die of 179.82 um by 119.88 um (21,557 um2) with a
core of 178.74 um by 118.80 um, which the release layout fills to 54.4%.
Later RTL changes need a reason from a report, a review or a failing test.
From release 1.0.1 to release 1.1 `rtl/` was locked, and ECO 1 came as a
patch in `eco/` that `make` applied to a copy, laid into the routed release
layout by a script stage. Release 1.2 folded that patch into `rtl/`, `tb/`,
`model/` and `tests/cases` (`runs/fold_diff.txt` shows the folded files
equal to the patched copy but for the testbench's cases folder), and the
lock no longer holds the RTL. The procedures of the ECO stage that a later
ECO can use again stay in `flow/eco_netlist.tcl` (netlist comparison by
register and fan-in cone) and `flow/eco_layout.tcl` (database edits, placement
in fill gaps and incremental routing). Release 1.3 changed the RTL after
freeze for the reason that the power report of release 1.2 gives: the two
register-file wrappers and the top level gained a clock gate ahead of each
register-file clock pin, and no unit changed.

## Open items and weaknesses

| Item | State |
|---|---|
| Register-file views | The kit has a typical Liberty view and no layout for the register files. Their timing at SS and FF, their power and the drop at their pins are estimates, and the GDS holds them as empty cells. |
| DRC coverage | The sign-off deck runs on 44 of the die's 216 windows a draw. On the release 1.3 layout 29 passing draws checked 213 windows. Windows (2, 0), (16, 0) and (17, 11), at the south edge and the north-east corner with few signal wires, were drawn by none of 417 seeds scanned, and the whole die was not checked by the deck at once; the router's check of the `routing` group covers them (`runs/release_1.3.1.rst`, section 4). |
| Clock trunk rule | Double spacing only, because M5 to M7 have no double-width rule. |
| Mutant proofs | Survivors 16 and 94 of the default draw and s2-7, s2-19, s2-90, s3-12, s4-26, s5-8 and s5-102 of the draws with seeds 2 to 5 are proved equivalent at the boundary of their unit, s2-19 and s4-26 only with every core reset of at least the specified 64 cycles and s2-90 with the lane's multipliers abstracted. The step to the whole block rests on reading the RTL (`doc/testbench.rst`, sections 4.1, 4.5 and 4.6). |
| Update skip | The diagonal leakage does not keep the inverse positive definite against every input: 18 chosen snapshots after a reseed drive `d` negative. The block then skips the update and sets `UPDATE_SKIPPED`, as specified. With `AUTO_RESEED` set it reseeds in the next slot by itself; with it clear, software must reseed. |
| Release 1.1 items | Closed by release 1.2, which builds every net and cell from RTL: the 129 nets that the ECO 1 router moved without need, the ECO stage's move check that was never seen to fail, and the two DRC windows of new cells that no draw held no longer apply, and `make handoff` writes the views of the release. The `pclk` readback path that ECO 1 lengthened has +918.1 ps of slack by the flow's timer again (929.3 ps in release 1.0.1, 767.1 ps in release 1.1), and the worst `pclk` setup slack is +896.4 ps at sign-off (`runs/release_1.2.rst`, section 4). |
| Release 1.3 against 1.2 | The `clk_core` skew at SS grew from 24.8 ps to 41.8 ps and the insertion from 218.0 ps to 246.8 ps, with the gates at the leaf level of the tree and one more buffer ahead of every free sink (`runs/clock_gates.rst`). One lane multiplier path lost 13.9 ps of setup slack to that skew and became the worst, at +32.0 ps. Every limit is met; the causes are in `runs/release_1.3.rst`, section 3. |
| Clock-gate placement | 48 of the 536 synthesis gates serve registers spread over the die and drive a small tree of their own (150 buffers), and one gate of `u_sched.u_update_ctrl` sits 44 um from its registers' centre (`runs/clock_gates.rst`). Grouping enables by placement was not tried. |
| Power figures | The register files' figures rest on their typical view and the adder of the specification, activity comes from a run without cell delays, so glitch power is left out, and logic is given to a unit by its fan-out (`runs/power.rst`). The beam unit's gates saved 0.02 mW of clock power against an estimate of 0.32 mW, because its enables are active in 68% of the cycles (the reason is in `flow/power_reasons.tsv`); they stay, since the unit's logic fell by 0.49 mW with the multiplexers they replaced. The view's energy on the address and data pins is not in the sign-off figure. |
| Mutation draws 2 to 5 | Three survivors are open: s3-20 (bit 2 of `headroom_q`, reached only by an update whose written parts all lie in [-4, 3], which two searches with the model did not reach, lowest 9), s4-105 (`operand_last` of lane 1, whose proof is undecided, so `make prove-survivors2` fails) and s5-94 (`wgt_wen` after reset, which needs the block's schedule). The payload survivors s3-100, s3-101 and s3-103 are not caught by the handshake sweep, because under the clocks of the specification the core takes the payload before any later write can change it, and s5-27 is set aside under the sign-off's rule for reads that no output uses; all four rest on a reading of the RTL (`doc/testbench.rst`, sections 4.5.3 and 4.6.2). The counter bits s2-92, s3-1 and s3-29 are caught by step proofs of their units, not by a run. |
| Four-state check | A lost reset on a register that is loaded in every cycle is known again before its reset ends and is not seen. |
| Reset sweeps | Every channel is swept under each reset and both together, and under `presetn` every field of a command is observed. The commit's `LOAD_SHIFT` is observed by no sweep, and the first `presetn` commit sweep observes D and N only. Five of the six status-channel copies pass every run, because another reset covers the register, as argued from the RTL; a bounded formal comparison did not decide them (`doc/testbench.rst`, sections 6.5 and 6.6, and 7). |
| Read-in | Checked by the router's checker alone. Shift mode is timed through the models with the top's wires ideal; the routed top is timed in the functional mode. `scan_en` is a top port. |
