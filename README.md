# Libourne-BF

Libourne-BF is a time-domain uplink MVDR beamformer for eight antennas,
hardened as one flat ASAP7 block (`libourne_bf`) at 1.1 GHz and, from
release 1.4, at 1.25 GHz at the slow corner, one layout serving both speed
grades. It takes one 256-bit sample beat every 16 cycles or more, tracks the
inverse of the spatial covariance by rank-one Sherman-Morrison updates on two
complex MAC lanes, recomputes the distortionless weights of two beams at each
symbol edge, and applies them at a constant latency of 25 cycles. A windowed
covariance estimate is readable over APB3 on its own 250 MHz clock. The block
holds five register-file macros and about 57,000 standard cells, on a die of
179.82 um by 119.88 um, and draws 37.9 mW at its workload at 1.1 GHz and
41.6 mW at 0.795 ns, the period at which the 1.25 GHz grade is signed off.

![Placed layout of release 1.4: cell density, register files (yellow) and M9 supply straps](runs/libourne_bf_floorplan.png)

**Status: release 1.4.1 is signed off at 1.1 GHz and at 1.25 GHz.**
Release 1.4.1 is the layout of release 1.4, closed at a `clk_core` period
of 0.800 ns, released again with the 1.25 GHz grade signed off. One clean
`make signoff` of commit `1489766` (run release-1.4.1, 99 min) rebuilt the
layout byte for byte, passed every check of the project's own and ended
SIGNOFF PASS with 29 checks in each configuration: `signoff/libourne_bf.toml`
at 0.909 ns, and `signoff/libourne_bf_1g25.toml`, whose goals are a period
of at most 0.800 ns and at most 45.0 mW. `signoff run --release` passed on
both configurations (runs release-check-1.4.1-1g25 and
release-check-1.4.1). Release 1.4 rebalanced the lane multiplier and the
reciprocal for 0.800 ns with every latency unchanged, and a clock gate now
ends every `clk_core` leaf, which cut the skew at SS from 41.8 ps to
31.5 ps.

The grade's configuration times and simulates `clk_core` at 0.795 ns, 5 ps
under the grade's period. At exactly 0.800 ns a `pclk` cycle is five
`clk_core` cycles, so in simulation the two clocks never drift in phase,
and the `commits` run of the testbench, which is locked in this release,
fails its own count of the phases that its handshake requests meet. Release
1.4 left the grade open on that run (run release-1.4-grade, SIGNOFF OPEN).
At 0.795 ns the phase moves 25 ps each `pclk` cycle and the run passes,
while every timing bound that follows the period is 5 ps tighter and power
is higher: setup +38.8 ps (+43.8 ps at 0.800 ns in run release-1.4), hold
+8.9 ps, 41.64 mW against 45.0 mW. The phase-locked case of 0.800 ns is run
at 43 `pclk` phases by `make grade-sweeps`, where `commits` stays a listed
miss on the phase count alone, and the grade's hand-off views are written at
0.800 ns. The run record is `runs/release_1.4.1.rst`, beside
`runs/release_1.4.rst` for the layout and its changes, and the table at the
end lists what remains open.

## Targets and results

Every figure below is of the release 1.4 layout and comes from run
release-1.4.1 of the run table (`runs/README.rst`), one `make signoff` on a
clean checkout of commit `1489766`, which signs the one layout off at
0.909 ns (`signoff/libourne_bf.toml`) and, for the 1.25 GHz grade, at
0.795 ns (`signoff/libourne_bf_1g25.toml`), unless the row names another
run. Figures at 0.800 ns itself come from run release-1.4 (commit
`133ff41`), on the same layout. The figures of release 1.3.1 stand beside
those of release 1.4 in `runs/release_1.4.rst`, section 4. `signoff` marks
the sign-off command's own checks (figures in `runs/signoff.csv`, excerpts
in `runs/signoff_release-1.4.1.txt` and `runs/signoff_1g25_release-1.4.1.txt`,
worst paths in `runs/libourne_bf_worst_paths.txt` and
`runs/libourne_bf_1g25_worst_paths.txt`); the `make` targets are the
project's own checks, which the same `make signoff` runs on the same
layout.

| Target | Limit | 1.1 GHz grade | 1.25 GHz grade | Check |
|---|---|---|---|---|
| clk_core period, SS | 0.909 ns and 0.800 ns | setup slack +152.8 ps (func), +648.4 ps (shift) | at 0.795 ns: setup slack +38.8 ps (func), +534.4 ps (shift); at 0.800 ns: +43.8 ps and +539.4 ps (run release-1.4) | signoff |
| Hold, SS and FF | met | +25.5 ps (SS), +8.9 ps (FF) | the same | signoff |
| Clock-gate enables | met in both modes | setup +194.2 ps (func, SS), hold +24.0 ps (func, FF), 1,719 enables | setup +80.2 ps (func, SS) at 0.795 ns, +85.2 ps at 0.800 ns (run release-1.4); hold +24.0 ps (func, FF) | signoff (slack) |
| pclk and scan shift | 4.0 ns and 10 ns | met in both modes | met in both modes | signoff |
| Port budgets | 360 ps in, 450 ps out, 2.0 ns APB | met (sdc, slack) | met (sdc, slack) | signoff |
| clk_core insertion delay | 350 ps | 251.6 ps SS, 187.8 ps TT, 152.5 ps FF, gated sinks included | same layout | make check-clocks |
| clk_core skew | 80 ps; design target about 30 ps at SS, FF no worse | 31.5 ps SS, 24.3 ps TT, 21.3 ps FF | same layout | make check-clocks |
| Modes | func, shift | both timed at SS, TT, FF | both timed at SS, TT, FF | signoff |
| Full scan | 8 chains | 8 chains, 12,262 flops, flushed | same layout | make scan-flush |
| Outline | 3:2, long side east-west, fixed at RTL freeze | 179.82 um x 119.88 um (21,557 um2) | same layout | signoff (goals), make check-floorplan-final |
| Pins | those of release 1.1 | 429 pins, every shape and the order of each edge as in release 1.1 | the same abstract | make handoff, make handoff-1g25 (pin check) |
| Utilization | 54% | 54.2% | same layout | make check-floorplan-final |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, power M8-M9 | same layout | signoff (routing) |
| SLVT share | 28% of cells | 15.0% | same layout | make check-vt |
| Static drop, SRAM at Liberty power + 2 mW | 2% per rail | 0.64% VDD, 0.63% VSS | 0.70% VDD, 0.68% VSS at 0.795 ns | signoff (ir) |
| Bit slices | within 1 um | 1,444 registers, none moved beyond 1 um | same layout | make check-slices |
| Sample spacing | 16 cycles | 16 | 16 | signoff (bench) |
| Latency | at most 28, constant | 25 to 25 | 25 to 25 | signoff (bench) |
| Update cycles x lanes | 256 | 107 x 2 = 214 | 107 x 2 = 214 | signoff (bench) |
| Update, weight job, slot at D = 16 | 107, 114 and 222 cycles (specification, section 11.4) | 107, 114 and 222 | 107, 114 and 222 | make slot-bound |
| Cells | at most 100,000, twice the estimate | 57,478 after synthesis, 67,131 placed | same layout | signoff (size, placement) |
| DRC, LVS, antennas | clean | 0 markers beyond a stock block's, LVS trace clean, no antenna rules in the kit | the same | signoff |
| Coverage | 90% lines and branches | 99.7% lines, 99.5% branches | 99.7% lines, 99.5% branches at 0.795 ns | signoff |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 caught; survivors 16 and 94 proved equivalent at their unit boundary (`make prove-mutants`); draws with seeds 2 and 3 (runs mut14-s2, mut14-s3) caught 28 and 26 of 30 and 18 and 17 of 20 | 29 of 30 and 19 of 20 caught at 0.795 ns, the same survivors | signoff |
| Testbench at both periods | every run passes | 12 of 12 runs (run grade-bench-3) | 12 of 12 runs at 0.795 ns, on the RTL and on both netlists (gatesim); at 0.800 ns 11 of 12, `commits` a listed miss on its phase count (run grade-bench-3) | signoff (bench, gatesim), make grade-bench |
| Phase sweeps at 0.800 ns | every run passes | \- | 129 of 172 runs; the 43 `commits` runs are listed misses (run grade-sweeps-3) | make grade-sweeps |
| Layout of release 1.4 | equal | synthesized and routed netlists and DEF equal byte for byte, GDS equal with its dates zeroed | same layout | make layout-identity |
| Four-state reset | no unknown control output | RTL: 200 registers known; routed netlist: 209 registers known | same layout | make fourstate, make fourstate-netlist |
| Power at the workload | 40.0 mW at 1.1 GHz, 45.0 mW at 1.25 GHz (goals) | 37.89 mW | 41.64 mW at 0.795 ns; 41.45 mW at 0.800 ns (run release-1.4) | signoff (power, goals) |
| Top-level read-in of the abstract | no violation | four instances, every check passed in both modes (run readin-13) | the same at 800 ps (run readin-1g25-3) | make readin, make readin-1g25 |

The sign-off DRC runs the kit's deck on 44 of the die's 216 windows,
drawn by the command with a weight on signal wire. On the release 1.4
layout the default draw of release-1.4 and 23 more draws (`--seed N --only
drc`, runs drc-1.4-s2 to drc-1.4-s160) all passed and checked 214 of the
216 windows (`flow/drc_windows.py`, `runs/drc_release-1.4.txt` and
`runs/drc_release-1.4-b.txt`). The two left, (17, 1) and (17, 11), lie at
the east edge with taps and fillers alone and are drawn by no seed of 0 to
160 (`runs/release_1.4.1.rst`, section 5). The router's own check covers
the whole die.

## Releases

| Release | Sources | Runs | Verdict |
|---|---|---|---|
| 1.0 | `7254c65` | release-1 (`make signoff`, SIGNOFF PASS), readin-3 (`make readin`, passed), release-check (`signoff run --release`, SIGNOFF PASS) | signed off |
| 1.0.1 | `c9d6ec3` | release-1.0.1 (`make signoff`, SIGNOFF PASS), readin-7 (`make readin`, both modes passed), release-check-1.0.1 (`signoff run --release`, SIGNOFF PASS) | signed off; same layout as 1.0, with shift-mode views, the view check, reset sweeps over every channel and the worst paths recorded |
| 1.1 | `0b410e0` | release-1.1 (`make signoff`, SIGNOFF PASS on both configurations), readin-8 (`make eco1-readin`, both modes passed), release-check-1.1 (`signoff run signoff/libourne_bf_eco1.toml --release`, SIGNOFF PASS) | signed off; ECO 1 (`AUTO_RESEED`) on the routed layout of 1.0.1, no cell moved, same abstract; views from `make eco1-handoff` (`doc/integration.rst`, section 13) |
| 1.2 | `0e0402b` | release-1.2 (`make signoff`, SIGNOFF PASS), record-1.2 and record-1.2-b (`signoff run --record` before and after it, the same figures), readin-9 (`make readin`, both modes passed), release-check-1.2 (`signoff run --release`, SIGNOFF PASS), equiv-1.1 (`make equiv-netlists`, equivalent) | signed off; ECO 1 folded into the sources and the block built again from RTL on the same floorplan; same pins as 1.1 (`doc/integration.rst`, section 14) |
| 1.3 | `db07925` | release-1.3 (`make signoff`, SIGNOFF PASS, power goal met), record-1.3 (`signoff run --record` before it), readin-10 (`make readin`, both modes passed), release-check-1.3 (`signoff run --release`, SIGNOFF PASS), equiv-1.2 (`make equiv-release`, equivalent), power-1.3 (`make power-baseline`) | signed off; clock gating of the register files and of seldom-loaded registers, 33.99 mW at the workload against 64.28 mW; same abstract as 1.2 (`doc/integration.rst`, section 15) |
| 1.3.1 | `96cf66a` | release-1.3.1 (`make signoff`, SIGNOFF PASS, layout identity passed), release-check-1.3.1 (`signoff run --release`, SIGNOFF PASS), mut131-s2 to mut131-s5 (`--only mutants --seed N`, all passed the bars), drc-1.3.1-s4 to drc-1.3.1-s200 (26 DRC draws, all passed, 213 of 216 windows with the earlier ones), ci-1.3.1 | signed off; tests, proofs and records only, the layout of release 1.3 released again (`runs/release_1.3.1.rst`) |
| 1.4 | `133ff41` | release-1.4 (`make signoff`, SIGNOFF PASS at 1.1 GHz, SIGNOFF FAIL at 1.25 GHz on the `commits` run), release-1.4-grade (`signoff run signoff/libourne_bf_1g25.toml` with the pending rows, SIGNOFF OPEN, 25 checks passed, 4 open), release-check-1.4 (`signoff run --release`, SIGNOFF PASS), record-1.4 and record-1.4-1g25 (`--record` before it), readin-13 and readin-1g25-3 (`make readin`, `make readin-1g25`, every check passed), equiv-1.3.1 (`make equiv-release`, equivalent but for the listed stage registers), power-1.4 and power-1.4-1g25 (`make power-baseline`), mut14-s2 and mut14-s3, drc-1.4-s2 to drc-1.4-s91 (eight DRC draws, all passed, 188 of 216 windows with the default draw), ci-1.4 | signed off at 1.1 GHz; the 1.25 GHz grade open on the locked testbench's `commits` run at 0.800 ns; lane multiplier and reciprocal rebalanced, clock gates at every leaf, same pins and abstract as 1.1 (`runs/release_1.4.rst`, `doc/integration.rst`, section 16) |
| 1.4.1 | `1489766` | release-1.4.1 (`make signoff`, SIGNOFF PASS at both grades, the 1.25 GHz grade at 0.795 ns, layout identity passed), record-1.4.1-1g25 (`--record` before it), release-check-1.4.1 and release-check-1.4.1-1g25 (`signoff run --release` on both configurations, SIGNOFF PASS), power-1.4.1 and power-1.4.1-1g25 (`make power-baseline`), drc-1.4-s10 to drc-1.4-s160 (15 more DRC draws, all passed, 214 of 216 windows with the earlier ones), ci-1.4.1 and ci-1.4.1-b | signed off at 1.1 GHz and at 1.25 GHz; the layout of release 1.4 released again, with the grade's sign-off at 0.795 ns (`runs/release_1.4.1.rst`) |

Release 1.1 can be rebuilt: `git checkout 0b410e0 && make signoff` on a
clean checkout builds release 1.0.1 and its ECO and signs off both. At that
commit the lock of the project held the RTL of release 1.0 (`rtl/` was
locked, and ECO 1 lived as patches in `eco/`). In release 1.2 the lock
held the limits file alone, in release 1.3 it also held the testbench
and its cases, and from release 1.3.1 it holds the limits file alone
again. Release 1.2 is rebuilt by `git checkout 0e0402b
&& make signoff`, and `make equiv-release` synthesizes it again on the way.
Release 1.3.1 is rebuilt by `git checkout 96cf66a && make signoff` on a
clean checkout, whose layout identity check compares the rebuild with the
release 1.3 layout, and `make equiv-release` of release 1.4 synthesizes
its RTL again from that commit. Release 1.4 is rebuilt by `git checkout
133ff41 && make signoff` on a clean checkout; its grade's sign-off then ends
FAIL on the `commits` run at 0.800 ns, and the pending rows of `a29ad83`
make it OPEN. In releases 1.4 and 1.4.1 the lock holds the limits file,
the testbench of release 1.3.1 and its cases.

## Building

The tools that run each step, and their versions, are listed in
`tools/README.rst`. Besides them the build needs the `signoff` command, the
open tools of the machine (OpenROAD, KLayout, Verilator, Yosys, SymbiYosys)
and Python 3.11 with pytest.

| Command | Result |
|---|---|
| `make ci` | the test command of CI: model tests, sign-off lock, design, bench, coverage and mutants, synthesis through global placement with the floorplan check, equivalence of the placed netlist, early sign-off, the decided survivor, counter and grade proofs with every counterexample check (`make ci-formal`), and the 1.25 GHz grade's testbench runs, phase sweeps and slot bound (`make ci-grade`) |
| `make synth` | netlist in `build/synth/` |
| `make floorplan`, `make place`, `make route`, `make eco` | layout stages in `build/flow/`, each from the saved database of the one before |
| `make ir-estimate` | static drop of the grid of a saved stage, judged at the floorplan |
| `make gds`, `make handoff` | GDS, abstract LEF, Liberty per corner and mode, netlists, SPEF, SDC of both modes, clock reports, slice files and a manifest in `build/handoff/`; the abstract must keep the pins of release 1.1 (`flow/pins_release_1.1.tsv`) |
| `make view-check` | the port arcs of the Liberty views against the block timed flat, at SS and FF in both modes (also run by `make handoff`) |
| `make views-diff VIEWS_BEFORE=DIR` | the port arcs of the views against those of an earlier hand-off |
| `make readin` | the hand-off views read into a test top of four instances and checked, timed in both modes at SS and FF |
| `make signoff` | every stage from a clean checkout, the hand-off views of both grades, the project's own checks and the whole sign-off run of each grade, 1.1 GHz first |
| `make handoff-1g25`, `make readin-1g25` | the views of the 1.25 GHz grade in `build/handoff_1g25`, and their read-in at 800 ps |
| `make layout-identity` | the synthesized and routed netlists, DEF and GDS of the build against those of release 1.4 (`runs/layout_identity_release-1.4.txt`), run by `make signoff` |
| `make grade-bench`, `make grade-sweeps` | the twelve testbench runs at 0.909 and 0.800 ns, and `reset_core`, `reset_apb`, `reset_both` and `commits` at 0.800 ns over 43 `pclk` phases, with the `commits` runs at 0.800 ns as listed misses |
| `make slot-bound`, `make slot-bound-check` | the update, weight job and slot lengths of the workload at D = 16 against the specification's bounds at both periods, and the same test failing on copies with one drain cycle too many |
| `make prove-grade`, `make prove-grade-check` | the rebalanced lane and reciprocal proved equal to their release 1.3.1 forms at their boundary, cycle for cycle, and six broken copies ending in counterexamples |
| `make ci-grade` | the grade's targets above and the grade's sign-off of lock, design and testbench, run by `make ci` |
| `make equiv-netlists EQUIV_CANDIDATE=NETLIST` | the synthesized netlist proved equal to another netlist, register by register, with scan held off |
| `make equiv-release` | release 1.3.1 synthesized again from `96cf66a`, and this release's synthesized netlist proved equal to it register by register, clock gates read as enables, but for the rebalanced stage registers that `tools/equiv/release_1.3.1.txt` lists with their reasons; the netlist is then proved equal to its own RTL |
| `make path-slack` | setup slack of named paths on the final layout (`PATH_LIST`), by default the `pclk` readback path that ECO 1 lengthened |
| `make power-baseline` | `runs/power.rst` from the sign-off runs of both grades (`POWER_GRADES`, 909 and 795 ps), the enables' duty in a workload run of the RTL at each period and the slack of the register-file enables, by group beside release 1.3.1 (`runs/power_release-1.3.1.tsv`) with the notes of `flow/power_notes.rst`; `POWER_RANKED=1` at one grade estimates the changes still open and measures those of the earlier release |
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
| `runs/power.rst` | the power at the workload of release 1.4 by group at 1.1 GHz and at the grade's sign-off period of 0.795 ns, beside release 1.3.1, generated by `make power-baseline` |
| `runs/clock_gates.rst` | the clock gates, their copies and the tree levels of release 1.4 beside release 1.3.1, generated by `make clock-gates` |
| `runs/release_1.4.rst` | the run record of release 1.4: start report, changes, figures at both grades and worst paths |
| `runs/release_1.4.1.rst` | the run record of release 1.4.1: the grade's sign-off at 0.795 ns, its figures and the DRC draws |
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
register-file clock pin, and no unit changed. Release 1.4 changed the lane multiplier and the
reciprocal's Newton steps for the reason that the start report of the
1.25 GHz grade gives (`runs/grade_1g25_start.rst`): their multiplier stages
held paths of 17 to 22 logic cells at 0.800 ns against a budget of 16.
Each stage now multiplies by 6-bit pieces, every latency is unchanged, and
both units are proved equal to their release 1.3.1 forms (`make
prove-grade`).

## Open items and weaknesses

| Item | State |
|---|---|
| Register-file views | The kit has a typical Liberty view and no layout for the register files. Their timing at SS and FF, their power and the drop at their pins are estimates, and the GDS holds them as empty cells. |
| DRC coverage | The sign-off deck runs on 44 of the die's 216 windows a draw. On the release 1.4 layout 24 passing draws checked 214 windows (`runs/drc_release-1.4.txt`, `runs/drc_release-1.4-b.txt`). The two left, (17, 1) and (17, 11), hold only taps and fillers and are drawn by no seed of 0 to 160. The whole die was not checked by the deck at once; the router's check of the `routing` group covers it. |
| Clock trunk rule | Double spacing only, because M5 to M7 have no double-width rule. |
| Mutant proofs | Survivors 16 and 94 of the default draw and s2-7, s2-19, s2-90, s3-12, s4-26, s5-8 and s5-102 of the draws with seeds 2 to 5 are proved equivalent at the boundary of their unit, s2-19 and s4-26 only with every core reset of at least the specified 64 cycles and s2-90 with the lane's multipliers abstracted. The step to the whole block rests on reading the RTL (`doc/testbench.rst`, sections 4.1, 4.5 and 4.6). |
| Update skip | The diagonal leakage does not keep the inverse positive definite against every input: 18 chosen snapshots after a reseed drive `d` negative. The block then skips the update and sets `UPDATE_SKIPPED`, as specified. With `AUTO_RESEED` set it reseeds in the next slot by itself; with it clear, software must reseed. |
| Release 1.1 items | Closed by release 1.2, which builds every net and cell from RTL: the 129 nets that the ECO 1 router moved without need, the ECO stage's move check that was never seen to fail, and the two DRC windows of new cells that no draw held no longer apply, and `make handoff` writes the views of the release. The `pclk` readback path that ECO 1 lengthened has +918.1 ps of slack by the flow's timer again (929.3 ps in release 1.0.1, 767.1 ps in release 1.1), and the worst `pclk` setup slack is +896.4 ps at sign-off (`runs/release_1.2.rst`, section 4). |
| Clock tree of release 1.4 | A gate at every leaf cut the skew to 31.5 ps at SS, but two registers now share less of their clock path, so the OCV of the unshared part costs more: in run grade-g2 the lanes' first stages lost about 10 ps of reconvergence credit, which synthesis at a higher derate made up (`runs/release_1.4.rst`, section 3). One copy, `clockgate$_251`, spans 20.14 um against the aim of 20 um. The `pclk` gates were not copied by region, and the farthest `pclk` sink lies 35.8 um from its gate (`runs/clock_gates.rst`). Clock buffers and gates draw 1.6 mW more at 1.1 GHz than in release 1.3.1 (`runs/power.rst`). |
| 1.25 GHz grade | The grade is signed off at 0.795 ns, not at 0.800 ns. At 0.800 ns the testbench's `commits` run, locked in this release, fails on its own count of the `clk_core` phases that its handshake requests meet: it wants five of eight, and while a `pclk` cycle is exactly five `clk_core` cycles every request meets the same phase. Every other check of that run passes there, and the 43 runs of `make grade-sweeps` meet all eight phases together, as listed misses. At 0.795 ns the run passes on the RTL and on both netlists. The phase sweeps run the RTL without cell delays, and the gate-level runs of sign-off run the netlists without delays. |
| Power figures | The register files' figures rest on their typical view and the adder of the specification, activity comes from a run without cell delays, so glitch power is left out, and logic is given to a unit by its fan-out (`runs/power.rst`). The beam unit's gates saved 0.02 mW of clock power against an estimate of 0.32 mW, because its enables are active in 68% of the cycles (the reason is in `flow/power_reasons.tsv`); they stay, since the unit's logic fell by 0.49 mW with the multiplexers they replaced. The view's energy on the address and data pins is not in the sign-off figure. |
| Mutation draws 2 to 5 | Three survivors are open: s3-20 (bit 2 of `headroom_q`, reached only by an update whose written parts all lie in [-4, 3], which two searches with the model did not reach, lowest 9), s4-105 (`operand_last` of lane 1, whose proof is undecided, so `make prove-survivors2` fails) and s5-94 (`wgt_wen` after reset, which needs the block's schedule). The payload survivors s3-100, s3-101 and s3-103 are not caught by the handshake sweep, because under the clocks of the specification the core takes the payload before any later write can change it, and s5-27 is set aside under the sign-off's rule for reads that no output uses; all four rest on a reading of the RTL (`doc/testbench.rst`, sections 4.5.3 and 4.6.2). The counter bits s2-92, s3-1 and s3-29 are caught by step proofs of their units, not by a run. The draws of release 1.4 (its default draw and seeds 2 and 3) found no new survivor, and the proofs of these survivors were moved onto the rebalanced RTL (`doc/testbench.rst`, sections 4.7 and 4.8). |
| Four-state check | A lost reset on a register that is loaded in every cycle is known again before its reset ends and is not seen. |
| Reset sweeps | Every channel is swept under each reset and both together, and under `presetn` every field of a command is observed. The commit's `LOAD_SHIFT` is observed by no sweep, and the first `presetn` commit sweep observes D and N only. Five of the six status-channel copies pass every run, because another reset covers the register, as argued from the RTL; a bounded formal comparison did not decide them (`doc/testbench.rst`, sections 6.5 and 6.6, and 7). |
| Read-in | Checked by the router's checker alone. Shift mode is timed through the models with the top's wires ideal; the routed top is timed in the functional mode. `scan_en` is a top port. |
| Wire length | The growth of the wire length from release 1.2 to release 1.3 was not traced net by net. Release 1.4 routes 557,280 um against 563,068 um in release 1.3.1. |
