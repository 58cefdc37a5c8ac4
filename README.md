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

Figures are from commit `COMMIT` (see `runs/` for each run's record).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 800 MHz at SS, 5% OCV | tile placed +115.2 ps, cluster placed +47.5 ps (ideal clocks) | R4, R7 |
| hold at FF | no negative slack | tile +11.3 ps; cluster -3.3 ps before the clock tree | R4, R7 |
| sub-step | 32 cycles | 32 (`FIGURE substep_cycles`) | cluster bench, workload |
| lane round trip | at most 6 cycles | 5 (`FIGURE round_trip_cycles`) | tile bench, round_trip |
| tile size | about 27,000 cells | 21,555 synthesized, 23,340 placed | R4 |
| top size | at most 28,000 planned cells | 19,049 synthesized, 26,112 placed | R6, R7 |
| SLVT share | at most 25% of cells | tile 6.5%, cluster 0.3% | R4, R7 |
| tile utilization | 52% at the start | 52% after the scan swap, 54.5% placed | R4 |
| channels | at most 12 um | 10.04 to 10.09 um, no cell inside | R7 |
| static IR drop | 1% tile, 2% top | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | not run in full yet | |

## Status

Closed: the specification and interface, the reference model and its cases,
the RTL of both levels at full size, both testbenches (all 22 runs pass on the
RTL under the sign-off command), constraints by mode, synthesis, floorplans,
scan swap and stitching, placement of both levels, and CI through the tile's
global placement with equivalence and early sign-off.

Open: clock trees, routing and GDS of the top, the full sign-off run at both
levels, IR drop, flat timing, the scan shift simulation, the round-trip timing
report from the routed tile, and the mutant survivors listed in
`signoff/pending`. RTL freeze is not declared. The design is not signed off.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's tests, checks that the cases regenerate unchanged, runs the sign-off
command's function groups (lock, design, bench, mutants) at both levels,
takes the tile through global placement with its placed checks and
equivalence, runs early sign-off on both levels, and holds both placements to
the floorplan targets.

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
