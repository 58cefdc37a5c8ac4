# Mapusar-SLV

Mapusar-SLV is the solver cluster of a hardware-in-the-loop simulator for EV
on-board chargers and server power supplies. Twelve tiles each advance one
resonant converter (full bridge, series LC, transformer with magnetizing
branch, diode rectifier, output capacitor) by one explicit sub-step every 32
cycles of an 800 MHz clock, in lockstep under a microcode sequencer with its
own SRAM, two curve-library SRAMs, an APB register bank, gate-event input and
probe output. It is hardened on ASAP7 in two levels: `slv_tile`, placed twelve
times, and the top `slv_cluster`.

![Placed cluster: three SRAMs at the west end, twelve tiles on the spine](doc/images/slv_cluster_placed.png)

## Targets and results

Figures are from commit `c036b05`, the last change to the RTL, constraints or flow; `runs/` keeps the record of each run named
here, and `signoff/reports/` excerpts of the whole sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 800 MHz at SS, 5% OCV | setup slack: tile +36.1 ps, cluster +134.2 ps, routed | T3, K3 |
| hold | no negative slack, FF and every corner | tile +9.7 ps, cluster +1.6 ps | T3, K3 |
| sub-step | 32 cycles | 32 (`FIGURE substep_cycles`) | cluster bench, workload |
| lane round trip | at most 6 cycles | 5 cycles, 6.25 ns; worst loop stage P at +33.9 ps, routed | tile bench, `make tile-round-trip` |
| tile size | about 27,000 cells | 21,555 synthesized, 23,340 placed | R4, T3 |
| top size | about 14,000 cells, at most 28,000 | 19,098 synthesized | K3 |
| SLVT share | at most 25% of cells | tile 2.7%, cluster 1.2%, routed | `make cell-mix` |
| tile utilization | 52% at the start | 52% after the scan swap, 55.3% routed | R4, `make cell-mix` |
| channels | at most 12 um | 10.04 to 10.09 um, no cell inside | R7 |
| static IR drop | 1% in the tile, 2% at the top | tile within 1%; top 1.99% VDD, 1.90% VSS | T3, K3 |
| port skew | within 30 ps of the mean | 13.0 ps | K1 |
| power | no limit | tile 4.97 mW, cluster 87.7 mW on the workload | T3, K3 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | T3, K3 |

## Status

Closed: the specification and interface, the reference model and its cases,
the RTL of both levels at full size, both testbenches (22 runs, passing on
the RTL and on both netlists from random starts), coverage over 90% of lines
and branches at both levels, mutants (tile 30 of 30, cluster 28 of 30),
constraints by mode, synthesis, floorplans, scan swap and stitching, clock
trees, routing and GDS of both levels, the hand-off views (`make handoff`),
and the project's own checks: round trip, clock skew and insertion, reset,
scan shift through every chain, cell mix. The sign-off command gives SIGNOFF
PASS at both levels (runs T3 and K3).

RTL freeze: the RTL stands frozen as of commit `1c6c195`; no later run,
review or test has called for a change. A later RTL change needs a reason
from a report, a review or a failing test.

Open: one miss of the project's own flat-timing script, listed in
`signoff/pending`. The flat run with every tile's parasitics passes (hold
+9.8 ps, setup +31.0 ps), but the script's view of the top alone on the
tile's timing views misses hold by 0.07 ps at `scan_in[1]` into the first
tile. Until that script passes, `make signoff` fails on it. Weak points: the
top's IR drop leaves little margin (1.99% against 2%), hold at the top has
1.6 ps of slack, and two cluster mutants survive that need a directed test
(a tile access across a run's start or stop, and a configuration write in the
cycles right after a stop).

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's tests, checks that the cases regenerate unchanged, runs the sign-off
command's function groups (lock, design, bench, mutants, coverage) at both levels,
takes the tile through global placement with its placed checks and
equivalence, runs early sign-off on both levels, holds both placements to the
floorplan targets and sees the floorplan check reject four planted faults.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the
sign-off command on the tile and then the cluster, and runs the project's own
checks (round trip, clocks, flat timing, reset, scan shift, cell mix).

`make tile-final`, `make cluster-place` and the other stage targets rebuild
each stage when the content of its inputs changes. `build/` holds every
result and is not committed.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), besides OpenROAD, Verilator, KLayout,
OpenROAD-flow-scripts with its ASAP7 platform, and Python 3 with pytest.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, microcode assembler and converter program |
| `tb/` | tile and cluster testbenches, simulation models of two kit cells |
| `tests/` | model tests and the generated cases that both benches read |
| `constraints/` | SDC of both levels by mode |
| `flow/` | layout settings and scripts of each level |
| `tools/` | everything that names the tools, and their versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the runs |
