# Libourne-BF

Libourne-BF is a time-domain uplink MVDR beamformer for eight antennas,
hardened as one flat ASAP7 block (`libourne_bf`) at 1.1 GHz at the slow
corner. It takes one 256-bit sample beat every 16 cycles or more, tracks the
inverse of the spatial covariance by rank-one Sherman-Morrison updates on two
complex MAC lanes, recomputes the distortionless weights of two beams at each
symbol edge, and applies them at a constant latency of 25 cycles. A windowed
covariance estimate is readable over APB3 on its own 250 MHz clock. The block
holds five register-file macros and about 63,000 standard cells.

![Routed layout, clock nets](runs/libourne_bf_route.png)

**Status: not signed off.** The whole sign-off run ends SIGNOFF OPEN: it
passes every check but the static drop at the register files (3.32% against
2%), which stands in `signoff/pending` with its cause (runs/ir.rst). The RTL
is frozen (section RTL freeze below).

## Targets and results

Every figure below comes from run signoff-4 of the run table
(`runs/README.rst`), one `make signoff` on the committed sources. `signoff`
marks the sign-off command's own checks (figures in `runs/signoff.csv`,
excerpts in `runs/signoff_final.txt`); the `make` targets are the project's
own checks, which the same `make signoff` runs on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core period, SS | 0.909 ns | setup slack +37.2 ps (func), +519.8 ps (shift) | signoff |
| Hold, SS and FF | met | +30.4 ps (SS), +10.0 ps (FF) | signoff |
| pclk | 4.0 ns | met in both modes | signoff |
| Port budgets | 360 ps in, 450 ps out, 2.0 ns APB | met (sdc, slack) | signoff |
| clk_core insertion delay | 350 ps | 224.4 ps SS, 163.5 ps TT, 129.5 ps FF | make check-clocks |
| clk_core skew | 80 ps | 19.4 ps SS, 14.2 ps TT, 14.1 ps FF | make check-clocks |
| Modes | func, shift | both timed at SS, TT, FF | signoff |
| Full scan | 8 chains | 8 chains, 11,773 flops, flushed | make scan-flush |
| Outline | 3:2, long side east-west | 179.82 um x 119.88 um | make check-floorplan-final |
| Utilization | 54% | 54.1% | make check-floorplan-final |
| Pin edges | samples W, beams E, APB and scan N | every port on its edge | make check-floorplan-final |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, power M8-M9 | signoff (routing) |
| SLVT share | 28% of cells | 0.0% | make check-vt |
| Static drop | 2% per rail | **3.32% VDD, 3.15% VSS (open)** | signoff (ir) |
| Bit slices | within 1 um | 1,443 registers, none moved beyond 1 um | make check-slices |
| Sample spacing | 16 cycles | 16 | signoff (bench) |
| Latency | at most 28, constant | 25 to 25 | signoff (bench) |
| Update cycles x lanes | 256 | 107 x 2 = 214 | signoff (bench) |
| Cells | 100,000 planned | 62,924 after synthesis, 71,713 placed | signoff (size, placement) |
| DRC, LVS, antennas | clean | 0 markers beyond a stock block's, LVS clean | signoff |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches | signoff |
| Mutants | 85% and 70% caught | passed; three survivors argued unreachable in `doc/testbench.rst` | signoff |
| Power at the workload | \- | 63.4 mW (40.3 mW in the register files) | signoff |

## Building

The tools that run each step, and their versions, are listed in
`tools/README.rst`. Besides them the build needs the `signoff` command, the
open tools of the machine (OpenROAD, KLayout, Verilator, Yosys) and Python
3.11 with pytest.

| Command | Result |
|---|---|
| `make ci` | the test command of CI: model tests, sign-off lock, design, bench, coverage and mutants, synthesis through global placement with the floorplan check, equivalence of the placed netlist, early sign-off |
| `make synth` | netlist in `build/synth/` |
| `make place`, `make route`, `make eco` | layout stages in `build/flow/`, each from the saved database of the one before |
| `make gds`, `make handoff` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | every stage from a clean checkout, the project's own checks and the whole sign-off run |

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
| `runs/README.rst` | table of runs and their records |

## RTL freeze

The RTL is frozen from the commit that declares it in this file. The first
routed layout of the final RTL (run signoff-3) had 10,660 um2 of standard
cells, 774.6 um2 of macros and, with the taps, 11,511 um2 in a core of
21,816 um2 (52.8%). At 54% that area needs a core of 21,316 um2, and the
outline was fixed to a 3:2 die of 179.82 um by 119.88 um (21,557 um2) with a
core of 178.74 um by 118.80 um, which the final layout fills to 54.1%. Later
RTL changes need a reason from a report, a review or a failing test.

## Open items

| Item | State |
|---|---|
| Static drop at the register files | 3.32% on VDD and 3.15% on VSS at `u_wgt_mem`, limit 2%. Each file is analysed at 8.05 mW (Liberty 6.05 mW plus the 2 mW of the limits), and each macro stripe has one single-cut V5 stack a net. See runs/ir.rst. |
