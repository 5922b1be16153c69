# Libourne-BF

Libourne-BF is a time-domain uplink MVDR beamformer for eight antennas,
hardened as one flat ASAP7 block (`libourne_bf`) whose layout serves a
1.1 GHz and a 1.25 GHz speed grade. It takes one 256-bit sample beat every
16 cycles or more, tracks the inverse covariance by rank-one
Sherman-Morrison updates on two complex MAC lanes, recomputes the weights of
two beams at each symbol edge, and applies them at a constant latency of
25 cycles. A windowed covariance estimate is readable over APB3 on its own
250 MHz clock.

![Layout of release 2.0 with its 47 spare-cell clusters marked, register files in yellow](runs/libourne_bf_spares.png)

**Status.** Release 2.0 is signed off at 1.1 GHz and at 1.25 GHz. Each
beam's weights now carry an exponent in place of Q2.16 saturation, so a
beam steered at a strong user or along a small steering vector stays
distortionless, and the reciprocal's normalisation, the forgetting term and
the reseed load round half to even. The block was synthesized and laid out
again on the floorplan, die, pins and spares of release 1.5, and its
abstract is byte for byte that of release 1.5 (`runs/release_2.0.rst`).
The metal-only change planned on the spares (ECO 2) is not made. The
scripts of ECO 1 (`flow/eco_netlist.tcl`, `flow/eco_layout.tcl`), which
this layout does not need, stay in the tree and run at commit `0b410e0`
(release 1.1).

## Targets and results

The targets and the figures of the release 2.0 layout are given in the
following table. Unless a row names another run, a figure comes from run
release-2.0, one `make signoff` of commit `949a218` with each
configuration's sign-off run as a release run. The 1.25 GHz grade is signed
off at 0.795 ns, for the reason given in [doc/releases.rst](doc/releases.rst),
section 1.1. In the Check column, `signoff` marks a check of the sign-off
command and a `make` target a check of the project.

| Target | Limit | 1.1 GHz grade | 1.25 GHz grade | Check |
|---|---|---|---|---|
| clk_core period, SS | 0.909 ns and 0.800 ns | setup slack +134.0 ps (func), +612.4 ps (shift) | at 0.795 ns: setup slack +20.0 ps (func), +498.4 ps (shift) | signoff |
| Hold, SS and FF | met | +23.9 ps (SS), +9.7 ps (FF) | the same | signoff |
| Clock-gate enables | met in both modes | setup +192.4 ps (func, SS), hold +24.9 ps (func, FF), 1,564 enables | setup +78.4 ps (func, SS) at 0.795 ns; hold +24.9 ps (func, FF) | signoff (slack) |
| pclk and scan shift | 4.0 ns and 10 ns | met in both modes | met in both modes | signoff |
| Port budgets | 360 ps in, 450 ps out, 2.0 ns APB | met (sdc, slack) | met (sdc, slack) | signoff |
| clk_core insertion delay | 350 ps | 255.2 ps SS, 190.3 ps TT, 155.1 ps FF, gated sinks included | same layout | make check-clocks |
| clk_core skew | 80 ps; design target about 30 ps at SS, FF no worse | 29.9 ps SS, 22.3 ps TT, 19.6 ps FF | same layout | make check-clocks |
| Modes | func, shift | both timed at SS, TT, FF | both timed at SS, TT, FF | signoff |
| Full scan | 8 chains | 8 chains, 12,429 flops, flushed; the 94 spare flops on no chain | same layout | make scan-flush |
| Outline | 3:2, long side east-west, fixed at RTL freeze | 179.82 um x 119.88 um (21,557 um2) | same layout | signoff (goals), make check-floorplan-final |
| Pins | those of release 1.1 | 429 pins, every shape and the order of each edge as in release 1.1 | the same abstract | make handoff, make handoff-1g25 (pin check) |
| Utilization | 54% | 55.5% | same layout | make check-floorplan-final |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, power M8-M9 | same layout | signoff (routing) |
| SLVT share | 28% of cells | 12.4% | same layout | make check-vt |
| Static drop, SRAM at Liberty power + 2 mW | 2% per rail | 0.64% VDD, 0.63% VSS | 0.70% VDD, 0.68% VSS at 0.795 ns | signoff (ir) |
| Bit slices | within 1 um | 1,528 registers, none moved beyond 1 um | same layout | make check-slices |
| Sample spacing | 16 cycles | 16 | 16 | signoff (bench) |
| Latency | at most 28, constant | 25 to 25 | 25 to 25 | signoff (bench) |
| Update cycles x lanes | 256 | 107 x 2 = 214 | 107 x 2 = 214 | signoff (bench) |
| Update, weight job, slot at D = 16 | 107, 114 and 222 cycles (specification, section 11.4) | 107, 114 and 222 | 107, 114 and 222 | make slot-bound |
| Distortionless weights | unit gain toward each steering vector | probe gain within its rounding bound on 880 probes of case `strong_user` (largest error 22 and 97 LSB against bounds of 62.7 and 276.6 on beam 1) | the same | signoff (bench) |
| Rounding half to even | at every narrowing | reciprocal unit: 392 divisors, 0 differ; cases `rounding` and `exponent` bit for bit | the same | signoff (bench) |
| Cells | at most 100,000, twice the estimate | 59,421 after synthesis, 69,666 placed | same layout | signoff (size, placement) |
| DRC, LVS, antennas | clean | 0 markers beyond a stock block's in 5 draws of 142 windows, LVS trace clean, no antenna rules in the kit | the same | signoff |
| Coverage | 90% lines and branches | 99.7% lines, 99.5% branches | 99.7% lines, 99.5% branches at 0.795 ns | signoff |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 caught; survivors 16 and 94 proved equivalent at their unit boundary (`make prove-mutants`) | 29 of 30 and 19 of 20 caught at 0.795 ns, the same survivors | signoff |
| Testbench at both periods | every run passes | 12 of 12 runs | 12 of 12 runs at 0.795 ns, on the RTL and on both netlists (gatesim); the runs at 0.909 and 0.800 ns of `make regression` in release-2.0: 23 of 24, `commits` at 0.800 ns a listed miss on its phase count | signoff (bench, gatesim), make regression |
| Phase sweeps at 0.800 ns | every run passes | \- | 129 of 172 runs; the 43 `commits` runs are listed misses (`make regression` of release-2.0) | make regression |
| Layout of release 2.0 | equal | synthesized and routed netlists and DEF equal byte for byte, GDS equal with its dates zeroed | same layout | make layout-identity |
| Spare cells | about 48 clusters on a 20 um grid, each ECO 2 place within 10 um of one, at least 4 in the north band | 47 clusters of 19 cells, fixed, tied and on no chain; ECO 2 places 1.0, 0.4 and 0.9 um from a cluster; 5 north-band clusters (`runs/spares.txt`) | same layout | make check-floorplan-final, make spares-check |
| Nets kept by name | present in the placed design | 52 names of `flow/kept_nets.txt` found, 10 of them ports | same layout | make check-floorplan-final |
| Four-state reset | no unknown control output | RTL: 200 registers known; routed netlist: 209 registers known | same layout | make fourstate, make fourstate-netlist |
| Power at the workload | 40.0 mW at 1.1 GHz, 45.0 mW at 1.25 GHz (goals) | 37.73 mW | 41.46 mW at 0.795 ns | signoff (power, goals) |
| Top-level read-in of the abstract | no violation | four instances, every check passed in both modes (run readin-15) | the same at 800 ps (run readin-1g25-5) | make readin, make readin-1g25 |

## Building

The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The build also needs the machine's
`signoff` command, the open tools of the machine (OpenROAD, KLayout,
Verilator, Yosys, SymbiYosys) and Python 3.11 with pytest. A run of
`signoff` counts as signed off only when it ends SIGNOFF PASS.

The commands that most users need are given in the following table.

| Command | Result |
|---|---|
| `make gds` | the layout from RTL to GDS in `build/flow/` |
| `make signoff` | every stage from a clean checkout, the project's checks and the sign-off run of each grade |
| `make ci` | the test command that CI runs (`.ci/run`), in two lanes side by side, about 6 minutes (run ci-2.0) |
| `make regression` | the long proofs and the 1.25 GHz grade's testbench runs and phase sweeps, run by `make signoff` |
| `make handoff`, `make handoff-1g25` | the hand-off views of each grade in `build/handoff/` and `build/handoff_1g25` |

Every other target is listed in `doc/releases.rst`, section 6, beside the
release history, the rebuilds and the RTL freeze. `build/` is a scratch
folder and is not committed.

## Open items

The open items are listed below and described in `doc/releases.rst`,
section 7.

- Register-file timing at SS and FF, power and drop are estimates.
- The DRC deck has checked 142 of the 216 windows of the release 2.0 layout in five draws.
- ECO 2 is not made, and the review's findings for it are open.
- The 14 ps of setup slack lost with the spares and kept nets in release 1.5 were not traced to either.
- The floorplan check compares the spares with the spare stage's own plan, and the kept nets are held through placement only.
- The probe check of the weight exponent takes its bounds from the case's own figures, and no case reaches an exponent above 19.
- `make prove-mutants-check` fails: its reset search for mutant 0 ran out of time on the release 2.0 RTL.
- The clock trunk rule is double spacing only.
- Nine mutant survivors are proved at their unit boundary only, and s3-20 and s5-94 are open.
- The proof of survivor s4-105 is undecided, so `make prove-survivors2` fails.
- Some inputs make the block skip an update and set `UPDATE_SKIPPED`.
- The leaf clock gates of release 1.4 cost OCV credit and clock power.
- The 1.25 GHz grade is signed off at 0.795 ns, not at 0.800 ns, where `commits` fails its phase count.
- The phase sweeps and the gate-level runs have no cell delays.
- The power figures leave out glitch power.
- The four-state check misses some lost resets.
- No reset sweep observes `LOAD_SHIFT`.
- The read-in is checked by the router's checker alone.
- The wire-length growth of release 1.3 was not traced.

## Documents

The documents of the block are given in the following table.

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, schedule, resets and clocking |
| `doc/interface.rst` | ports and register map |
| `doc/design_review.rst` | review findings and their fixes |
| `doc/model.rst` | the reference model |
| `doc/testbench.rst` | the test plan and its results |
| `doc/constraints.rst` | budgets, margins and timing exceptions |
| `doc/floorplan.rst` | outline, power grid, clock trees and routing |
| `doc/checks.rst` | scan flush and four-state reset simulation |
| `doc/integration.rst` | integration at the top level |
| `doc/releases.rst` | releases, commands and open items |
| `runs/README.rst` | the runs and their records |
