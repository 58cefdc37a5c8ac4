# Mapusar-SLV

Mapusar-SLV is the solver cluster of a hardware-in-the-loop simulator for EV
on-board chargers and server power supplies. Twelve tiles each advance one
resonant converter (full bridge, series LC, transformer with magnetizing
branch, diode rectifier, output capacitor) by one explicit sub-step every 32
cycles of an 800 MHz clock (900 MHz in the speed grade of release 1.3), in
lockstep under a microcode sequencer with its own SRAM, two curve-library
SRAMs, an APB register bank, gate-event input and probe output. It is
hardened on ASAP7 in two levels: `slv_tile`, placed twelve times, and the top
`slv_cluster`.

![Routed cluster: three SRAMs at the west end, twelve tiles either side of the spine, trace bus through the channels](doc/images/slv_cluster_routed.png)

Release 1.5, the third ECO revision of the cluster at both grades, mends
five faults of release 1.4 against the [interface](doc/interface.rst): an
event for the current window dropped behind an event held for the next
window, a probe word of the ended run let out after a core reset shorter
than a cycle, the bridge voltage taken as 0 after each wrap of the sub-step
counter, each domain's reset copy used as data in the other domain's APB
handshake, and HOST_STEP one sub-step high when host slots lie close. The ID
reads 0x534C5604. For the first time the tile changes too: the mends are a
functional ECO on the routed tile of each grade (runs T6 and GT2) and on the
second revision's routed top of each grade (X1, GX1), with the tile's pins
and outline kept ([run record](runs/r21_eco3.rst), pictures of the new cells
in red: [tile](doc/images/slv_tile_eco3.png),
[top](doc/images/slv_cluster_eco3_west.png)).

Release 1.5 is commit `38857c9`, signed off: one `make signoff` from a
clean checkout of it (95 minutes) rebuilt every layout of releases 1.1 to
1.5, matched all seven earlier routed DEFs, passed every project check on
the new tiles and tops, and gave SIGNOFF PASS for all four configurations
of the revision (TE6, GTE6, Y9, GY10; [release note](doc/release.rst), run
record [Release 1.5 runs](runs/r22_release.rst)). Each ECO's set of changed
registers is a committed input of the build (`eco/cone_sets`), proved at
every build, and each new flop is clocked from the leaf that gains the least
wire.

Release 1.4 is commit `2b335d8`, also signed off: one `make signoff` from a clean
checkout of it gave SIGNOFF PASS for all seven configurations of releases
1.1 to 1.4 and passed every project check ([release note](doc/release.rst),
run record [Release 1.4 run](runs/r20_release.rst)). It holds a program to at
least 11 microwords (ID 0x534C5603), as a functional ECO on the routed tops of
release 1.2 (800 MHz, run E2) and release 1.3 (900 MHz, run GK1).

The same checkout still rebuilds releases 1.1 to 1.4 exactly: `make
cluster-final` gives the 1.1 top, `make eco-final` the ECO revision of 1.2
(patches `eco/01_rtl.patch` and `eco/02_bench.patch`), `make
grade-cluster-final` the grade's top of 1.3, `make eco2-final` and `make
grade-eco2-final` the second revision, which adds `eco/03_rtl.patch` and
`eco/04_bench.patch`, and `make eco3-final` and `make grade-eco3-final` the
third, which adds `eco/05_rtl.patch` and `eco/06_bench.patch` and builds the
new tiles on the way (`make tile-eco3-final`, `make grade-tile-eco3-final`).
`make signoff-earlier` signs off the seven configurations of releases 1.1
to 1.4 as their release runs did. Release 1.3 is the 900 MHz grade of
release 1.2, closed at 1.111 ns at both levels in the outlines of release 1.1
([run record](runs/r16_grade.rst)). Release 1.2 added the STOP_AT register as
an ECO on the routed top of release 1.1.

## Targets and results

The figures of release 1.5 come from its release run at commit `38857c9`
(TE6, GTE6, Y9, GY10, and the project's checks in the same run); the layout
scripts are those of that run. The figures of releases 1.4, 1.3
and 1.2 below come from their own release runs, and the same commit still
rebuilds the routed DEFs of every release byte for byte
(`runs/routed_defs.sha256`).
`signoff/reports/` holds the sign-off command's whole output of each run of
the release runs of 1.4 and 1.5.

### Third ECO revision (release 1.5)

| Target | Specification | 800 MHz (`slv_tile_eco3`, `slv_cluster_eco3`) | 900 MHz (`slv_tile_900_eco3`, `slv_cluster_900_eco3`) | Run |
|---|---|---|---|---|
| function | the five faults of 1.4 mended; ID 0x534C5604 | each new test fails on 1.4 and passes; bench, model and cases of both levels | the same RTL and benches | `make eco3-sim`, `make tile-eco3-sim`, sign-off `bench` |
| ECO | no start cell moved; at most twice the new cones added; the start's die | tile: 0 moved, 384 added (at most 768); top: 0 moved, 1,044 added by the flow's count (at most 2,074), 1,000 removed | tile: 0 moved, 398 added (at most 796); top: 0 moved, 1,069 added (at most 2,120), 970 removed | TE6, GTE6, Y9, GY10 |
| tile abstract | the frozen tile's pins and outline | LEF equal to T6's byte for byte | LEF equal to GT2's byte for byte | `make tile-eco3-views` |
| setup at SS, both modes | no negative slack | tile +59.3 ps, top +119.3 ps | tile +47.8 ps, top +78.7 ps | TE6, GTE6, Y9, GY10 |
| hold at FF, both modes | no negative slack | tile +10.7 ps, top +3.6 ps | tile +11.4 ps, top +3.2 ps | TE6, GTE6, Y9, GY10 |
| flat across both levels | no negative slack | +37.3 ps setup, +4.2 ps hold | +33.2 ps setup, +4.0 ps hold | release run (`make eco3-checks`, `make grade-eco3-checks`) |
| lane round trip | at most 6 cycles | 5 cycles ([report](doc/tile_round_trip_eco3.rst)) | 5 cycles ([report](doc/tile_round_trip_900_eco3.rst)) | `make eco3-tile-checks` |
| sub-step | 32 cycles | 32 | 32 | cluster bench, workload |
| SLVT share | at most 25% of cells | tile 4.2%, top 0.2% | tile 4.7%, top 5.5% | `make eco3-checks`, `make grade-eco3-checks` |
| static IR drop | 1% in the tile, 2% at the top, 3% a rail at the worst tile | tile 0.46%; top 0.99% (worst rail); both at the worst tile 1.20% VDD, 1.18% VSS | tile 0.59%; top 1.12%; both 1.39% VDD, 1.40% VSS | TE6, GTE6, Y9, GY10, `make eco3-ir-combined`, `make grade-eco3-ir-combined` |
| power at TT | recorded against the start | tile 4.99 mW, top 87.04 mW (X1 87.02) | tile 5.66 mW, top 98.63 mW (GX1 98.60) | TE6, GTE6, Y9, GY10 |
| die area | the start's | 7,367 um2 and 115,720 um2 | 7,367 um2 and 115,720 um2 | TE1, GTE1, Y1, GY1 |
| sign-off | SIGNOFF PASS | tile SIGNOFF PASS (29 passed, TE6); top SIGNOFF PASS (31 passed, Y9) | tile SIGNOFF PASS (29 passed, GTE6); top SIGNOFF PASS (31 passed, GY10) | TE6, GTE6, Y9, GY10 |

### Second ECO revision (release 1.4)

| Target | Specification | 800 MHz (`slv_cluster_eco2`) | 900 MHz (`slv_cluster_900_eco2`) | Run |
|---|---|---|---|---|
| function | PROG_LEN below 10 refused, value kept; ID 0x534C5603 | refused at 0 to 9, 10 and 255 taken; bench, model and every promise of the interface at 11 microwords; counter wrap run | the same RTL and bench | S1, sign-off `bench`, `make eco2-sim` |
| ECO | no start cell moved; at most twice the new cones added; the start's die | 0 moved, 146 added (at most 292), 57 removed, 302 nets routed again | 0 moved, 149 added (at most 298), 24 removed, 297 nets | X2, GX2 |
| setup at SS, both modes | no negative slack | +154.3 ps (start E2 +154.4) | +78.6 ps (start GK1 +78.7) | X2, GX2 |
| hold at FF, both modes | no negative slack | +3.0 ps | +3.1 ps | X2, GX2 |
| flat across both levels | no negative slack | +57.0 ps setup, +4.2 ps hold | +45.0 ps setup, +4.0 ps hold | `make eco2-checks`, `make grade-eco2-checks`, release run |
| port skew | within 5% of the period of the mean | 18.3 ps (62.5 allowed), the early input stages listed as clocked apart | 25.5 ps (55.6 allowed), the same | X2, GX2 |
| sub-step | 32 cycles | 32 | 32 | cluster bench, workload |
| SLVT share | at most 25% of cells | tile 4.1%, top 0.1% | tile 4.6%, top 5.5% | `make eco2-checks`, `make grade-eco2-checks`, release run |
| static IR drop | 1% in the tile, 2% at the top, 3% a rail at the worst tile | tile 0.46%; top 0.92% VDD, 0.99% VSS; both at the worst tile 1.20% VDD, 1.18% VSS | tile 0.59%; top 1.03% VDD, 1.12% VSS; both 1.39% VDD, 1.40% VSS | T12, GT4, X2, GX2, `make eco2-ir-combined`, `make grade-eco2-ir-combined` |
| power at TT | recorded against the start | 87.02 mW (E2 87.02) | 98.60 mW (GK1 98.60) | X2, GX2 |
| die area | the start's | 115,720 um2 | 115,720 um2 | X2, GX2 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for `slv_cluster_eco2` (31 passed), with its tile `slv_tile` | SIGNOFF PASS for `slv_cluster_900_eco2` (31 passed), with its tile `slv_tile_900` | X2, GX2, T12, GT4 |

### 900 MHz grade (release 1.3)

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, both modes | setup slack: tile +55.0 ps, cluster +78.7 ps, routed; flat across both levels +45.0 ps | GT2, GK1 |
| hold | no negative slack at any corner | tile +11.8 ps, cluster +3.1 ps, at FF; flat +3.8 ps | GT2, GK1 |
| port skew | within 5% of 1.111 ns (55.6 ps) of the mean | 25.5 ps, with the early input stages listed as clocked apart | GK1 |
| lane round trip | at most 6 cycles | 5 cycles, 5.555 ns; worst loop stage M2 at +45.0 ps setup, routed 900 MHz tile | [round-trip report](doc/tile_round_trip_900.rst) |
| sub-step | 32 cycles | 32 (`FIGURE substep_cycles`), 28.1 M sub-steps/s | cluster bench, workload |
| SLVT share | at most 25% of cells at each level | tile 4.6%, cluster 5.5%, routed | `make grade-cell-mix` |
| static IR drop | 1% in the tile, 2% at the top, 3% a rail in all | tile 0.59%; top 1.03% VDD, 1.12% VSS; both at the worst tile 1.39% VDD, 1.40% VSS | GT2, GK1, `make grade-ir-combined` |
| die area | tile at most 7,400 um2, cluster at most 120,000 um2 | 7,367 um2 and 115,720 um2, the outlines of release 1.1 | GT2, GK1 |
| tile utilization | 52% at the start in release 1.1's outline | 52.7% at the start (22,069 cells synthesized in the outline of 1.1), 56.1% routed | GT2 |
| power | recorded against release 1.2 | tile 5.66 mW (4.99), cluster 98.6 mW (87.0) on the workload at TT, clock at 1.111 ns; leakage under 1% | GT2, GK1 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS for `slv_tile_900` and `slv_cluster_900` in the release run, which also signed off `slv_tile`, `slv_cluster` and `slv_cluster_eco`; every project check passing on every top and both tiles | GT3, GK2, T11, K23, E5 |

### Release 1.2 (800 MHz)

The cluster figures are those of the ECO revision; release 1.1's are in the
release note. They come from the release run of 1.2 (T9, K22, E4), whose
layouts the release run of 1.3 rebuilt byte for byte.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 800 MHz at SS, 5% OCV | setup slack: tile +65.2 ps, cluster +154.4 ps, routed | T9, E4 |
| hold | no negative slack at any corner | tile +10.7 ps, cluster +3.0 ps, at FF; flat across both levels +4.2 ps | T9, E4 |
| sub-step | 32 cycles | 32 (`FIGURE substep_cycles`) | cluster bench, workload |
| lane round trip | at most 6 cycles | 5 cycles, 6.25 ns; worst loop stage M2 at +68.8 ps setup and +15.5 ps hold, routed | tile bench, [round-trip report](doc/tile_round_trip.rst) |
| tile size | about 27,000 cells | 21,555 synthesized, 23,909 placed | T9 |
| top size | about 14,000 cells, at most 28,000 | 19,177 synthesized; 19,169 logic cells as sign-off counts them (buffers and ties aside); 25,917 placed with the clock tree, repair and hold buffers | E4 |
| die area | tile at most 7,400 um2, cluster at most 130,000 um2; the project's goal for the cluster at most 120,000 um2 | 7,367 um2 and 115,720 um2 (602.456 x 192.08 um) | T9, E4 |
| ECO | no start cell moved; at most 930 cells added (twice the 465 of the new cones); the die area of 1.1 | 0 moved, 465 added, 191 removed, 0 resized, 1,109 nets routed again; die unchanged | E4 |
| SLVT share | at most 25% of cells | tile 4.1%, cluster 0.1%, routed | `make cell-mix` |
| tile utilization | 52% at the start | 52% after the scan swap, 55.6% routed | `make cell-mix` |
| channels | at most 12 um | 10.00 to 10.05 um, no cell inside | floorplan check |
| static IR drop | 1% in the tile, 2% at the top, 3% a rail in all | tile 0.46% on each rail; top 0.92% VDD, 0.99% VSS; both at the worst tile 1.20% VDD, 1.18% VSS (`make eco-ir-combined`, release run of 1.3) | T9, E4, E5 |
| port skew | within 5% of the period of the mean | 18.3 ps at the worst corner, with the early input stages listed as clocked apart | E4 |
| power | no limit | tile 4.99 mW, cluster 87.0 mW on the workload at TT | T9, E4 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS for `slv_tile`, `slv_cluster` (1.1) and `slv_cluster_eco` (1.2), every project check passing on both tops | T9, K22, E4 |

## Status

Open: no issue of the interface or the requirements. Every release, 1.1 to
1.5, is signed off, and the weak margins and untested points are listed
below.

The third ECO revision (release 1.5) is closed: each of the five faults has
a test that fails on release 1.4 and passes on 1.5 (`eco/05_rtl.patch`,
`eco/06_bench.patch`), the mends were reviewed before the patch was final
(design review, findings M-1 and M-2, both mended), the interface,
specification, verification plan, hand-off and integration notes describe
1.5, the tile's ECO, new to this revision, keeps the tile's abstract byte
for byte, and the release run of commit `38857c9` gave SIGNOFF PASS for both
new tiles and both new tops with every project check passing (TE6, GTE6,
Y9, GY10). Its first four attempts are in the run record: the last of them
failed the clock slew at TT by 0.136 ps on the 900 MHz top, where the ECO
had hung five new flops on a leaf whose buffer lay 100 um away. A new flop
now takes the leaf with a sink nearest to it, and the cone sets, which the
comparison of two syntheses does not repeat from run to run, are committed
inputs proved at every build (`make eco3-cone-set-fault` and `make
tile-eco3-cone-set-fault` show the stage failing on a bad set).

Closed: the specification and interface, the reference model and its cases,
the RTL of both levels at full size, both testbenches, coverage over 97% of
lines and branches at both levels, mutants (tile 30 of 30 and 20 of 20 in
control logic, cluster 28 of 30 and 18 of 20, the same in the ECO revision
and the grade; the [verification plan](doc/verification.rst) shows why no
traffic that the interface allows tells the four survivors apart),
constraints by mode, synthesis, floorplans, scan swap and stitching, clock
trees, routing, the top's hold ECO and GDS of both levels, the hand-off
views, and the project's own checks: round trip, clock skew and insertion,
flat timing, reset, scan shift through every chain, cell mix with the 25%
SLVT limit, and the static drop of both levels at each tile. The sign-off
command gave SIGNOFF PASS for all seven configurations (both tiles, the 1.1
top, the ECO revision's top, the grade's top and the second revision's top
at both grades) in the release run of 1.4 at commit `2b335d8`, and for the
four configurations of release 1.5 in its release run at commit `38857c9`.
There is no `signoff/pending`: nothing is open.

The second ECO revision (release 1.4) is closed: the cause of the faults at
short programs, found by simulation of release 1.2 at every length (run S1),
the minimum program length derived in the specification and stated in the
interface with the counter's wrap, the review of the rule before the patch
was final (findings P-1 to P-7), the RTL and bench patches, the model's rule,
the ECO at both grades with its own sign-off configurations
(`slv_cluster_eco2`, `slv_cluster_900_eco2`), hand-off views in their own
folders, pictures and run records. The project's flat check now counts the
port budgets from the top's own registers, as sign-off does, and was run on
every top before and after.

The 900 MHz grade (release 1.3) is closed: its budget from release 1.2's
layouts (run B1), its plan in the specification, the review of that plan
before the first layout ([design review](doc/design_review.rst), findings
G-1 to G-7), its constraints, flow settings and sign-off configurations, its
own round-trip report, hand-off views and pictures. Each level met every
target on its first layout, so no second attempt was needed. The grade's
function groups are those of `slv_tile` and `slv_cluster_eco`, which run on
the same RTL and benches; CI runs lock, design and early sign-off of both
grade levels.

The ECO revision (release 1.2) is closed: STOP_AT and the new ID in the
[interface](doc/interface.rst), the RTL and bench patches in `eco/`, the
functional ECO on the routed 1.1 top with its own sign-off configuration
`signoff/slv_cluster_eco.toml`, its review (findings E-1 to E-7), and the run
record [Functional ECO of release 1.2](runs/r14_eco.rst).

The build keys the top's stages on the tile's own stage hash, so a clean
`make signoff` builds every stage once, and a changed tile rebuilds the top
in the same call (run record of the grade, Build stages).

RTL freeze: the RTL of release 1.1 stands frozen as of commit `1c6c195`. The
ECO revision and the grade change it only through `eco/01_rtl.patch`, the
second revision through that and `eco/03_rtl.patch`, and the third through
those and `eco/05_rtl.patch`, the first patch that changes the tile.

Open points and weak margins:

- Crosstalk is not analysed. The router's crosstalk repair is off, and no
  sign-off check measures coupling. The nets at most risk are the trace bus
  (`tr_in_data`, `tr_out_data`), which runs about 90 um through the 10 um
  channels between tile columns, in parallel and unbuffered: in the routed
  top, coupling is a median 32.5% and at most 71.7% of a trace net's
  capacitance (`make coupling-report`, release 1.1). The hold ECO keeps 10 ps
  of hold on both trace buses for it. Chip integration should run
  crosstalk-aware timing (delta delay at SS and FF) and a noise check on
  these nets with the cluster's SPEF, which holds the coupling capacitors.
- The top's hold margin at sign-off is thin by design: the ECO repairs to
  3 ps, which covers the gap by which sign-off's extraction read hold lower
  than the flow's (1.4 ps on the trials of 1.1, 0.7 ps on the grade's GK1),
  and to 6 ps at the SRAM inputs. The cluster signs off at +3.0 ps in 1.2 and
  +3.1 ps in the grade, the trace buses at 10 ps or more.
- Releases 1.1 to 1.4 keep the five faults that release 1.5 mends, the
  bridge voltage after the counter's wrap and HOST_STEP with close host
  slots among them (release note); a chip that needs the mends takes the
  hand-off views of release 1.5.
- The cluster bench's `reset_split` run holds single flops inside the
  cluster to make a late reset arrival, which sign-off's bench may not do,
  so it runs only in `make eco3-sim` and CI, and the sign-off list of the
  cluster keeps twelve runs, its limit: `short_reset_probe` and `host_step`
  join coverage and mutants as an extra bench instead. The cluster bench
  takes about eight minutes to build in Verilator.
- The ECO's comparison of two syntheses pairs registers by name or by
  behaviour, so beside the registers that changed it names some that only
  met another register's name (the third revision's top: 268 changed
  registers for about 100 that changed); their cones are moved in
  unchanged, which costs cells, not function. It also leaves points that
  rest on unpaired registers uncompared and is not repeatable under load,
  so the cone stage proves the frozen netlist with the cones moved in equal
  to the new synthesis and adds what differs (`flow/eco/cones_proved.sh`).
  The third revision's sets are therefore committed (`eco/cone_sets`) and
  proved at every build; a change of the patches needs them written anew
  (`make eco3-cone-set` and the like), or the build stops. A new register
  beside removed ones made it pair across the whole tile, so the tile's
  mend adds none.
- The grade's top came out at 5.5% SLVT against the plan's 2%: the 30 ps
  repair margin took every path under it. That margin covered the old flat
  check's port reference, which is now the top's own, so it was not needed
  (run record of the second revision); the released layouts keep it. It
  stays under the 25% limit.
- The south trace stage and the event input register are clocked one tree
  level early to take the derates out of the inputs' hold. At SS they stand
  up to 70 ps before the mean arrival, beyond the port skew bound, and the
  sign-off configurations list them as clocked apart; their port paths are
  still timed against their own arrivals.
- The SRAM has a typical view only. Timing through the SRAMs, power and the
  IR drop rest on it with a 10% derate (see the [hand-off views](doc/handoff.rst)).
  The worst hold at the top is on the microcode SRAM's write data.
- DRC runs on a sample of 244 of the top's 1,220 windows, and markers of the
  rules that the kit's stock blocks break too are not judged. LVS traces
  metal to the pins and extracts no device.
- The frozen bench of release 1.1 keeps its `event_stall` miss: the run fails
  in the simulator at its default seed, on its own probe-timing check with
  random `pr_ready`, and passes in Verilator, which sign-off uses. The ECO
  revision's bench, which the grade uses, closes it.
- The sign-off command's default mutant draw holds no mutant in the STOP_AT
  logic. Faults placed there by hand were all caught but two that change
  nothing at the pins (verification plan, ECO revision). A second draw
  (`--seed 2`), run as a probe, first caught only 23 of 30; the ECO bench now
  checks for the eight survivors that show at the pins and catches 29 of 30
  and 20 of 20 of that draw. The frozen bench of 1.1 keeps those gaps. The
  default draw holds no mutant in the second revision's refusal either;
  faults placed there by hand were all caught. The counter's wrap is run in
  the second revision's bench (`make eco2-sim`), outside the sign-off list,
  whose runs must stay short.
- Releases 1.1 to 1.3 accept any `PROG_LEN`, and below 11 microwords they
  break the probe order, the detector's fraction, stop and realign timing
  and HOST_STEP (run S1); release 1.4 refuses those lengths.
- The machine that made releases 1.0 to 1.2 was replaced, and the routed DEFs
  of T6, K19 and E2 were not kept. Their checksums in `runs/routed_defs.sha256`
  come from a rebuild of the same commit on the new machine, whose sign-off
  of the tile (T10) held every recorded figure of T6; the release run of 1.3
  held the tops' figures to K19 and E2 in the same way.

## Hand-off views

`make handoff` collects, for the tile and the ECO revision's top, the GDS,
LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and the SDC of the
`func` and `shift` modes as the timer writes them, into `build/handoff/` with
a manifest, and the same views of both levels of the 900 MHz grade into
`build/handoff/grade_900/`, and of the second revision with its tile at each
grade into `build/handoff/eco2/` and `build/handoff/grade_900_eco2/`, and of
the third revision with its new tile at each grade into
`build/handoff/eco3/` and `build/handoff/eco3_900/`, each with a manifest of
its own. A chip built from release 1.5 takes one of the last two sets. The
[hand-off views](doc/handoff.rst) list every file with what it leaves out,
and the [integration notes](doc/integration.rst) give the outline, pins,
grid, bumps, budgets, scan chains and bring-up order.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's tests, checks that the cases regenerate unchanged, runs the sign-off
command's function groups (lock, design, bench, mutants, coverage) at both
levels, on the ECO revision's patched copy and on the third revision's tile
and top, the bench of the second revision and its counter-wrap run, each
copy's model tests and cases, lock and design of the grade's configurations
of the second and third revisions, takes the tile through global placement
with its placed checks and equivalence, runs early sign-off on both levels
and on both levels of the 900 MHz grade, holds both placements to the
floorplan targets, holds the sign-off feed points to the bump plan and sees
the floorplan and feed-point checks reject planted faults. The grades'
function groups are those of the configurations that CI runs, because each
grade has the same RTL and benches.

`make signoff` signs off release 1.5. It rebuilds every layout of releases
1.1 to 1.5 to GDS and views, checks the routed DEFs of releases 1.1 to 1.5
against `runs/routed_defs.sha256`, hands off every set of views, runs the
sign-off command on the two new tiles and then on the two new tops side by
side, and runs the project's own checks on the new tiles and tops (95
minutes from an empty `build/` on 15 cores in the release run of `38857c9`,
run record Release 1.5 runs). `make
signoff-earlier` does the same for the seven configurations of releases 1.1
to 1.4 (from an empty `build/` it took 110 minutes on 15 cores, run record
Release 1.4 run). `make eco3-sim` and `make tile-eco3-sim` run the third
revision's benches with every run, the white-box one included; `make
short-program` repeats the simulation of release 1.2 at short lengths (run
S1). `make tile-final`, `make cluster-place` and the other stage targets
rebuild each stage when the content of its inputs changes, and `make
grade-TARGET` runs any of them for the grade. `build/` holds every result
and is not committed. On clean clones of commits `3f66648` and `d2c3af4` with
an empty home folder, CI passed all 32 of its steps in 26 minutes each time,
on `9310438` in 24 minutes, and on `de09520` (release 1.5 signed off) in
28 minutes, over its 20-minute aim, most of it the third revision's cluster
bench build in Verilator and its mutants.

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
| `constraints/` | SDC of both levels by mode, and of the 900 MHz grade |
| `flow/` | layout settings and scripts of each level, the ECOs of the top and the tile, and the grade's settings |
| `tools/` | everything that names the tools, and their versions |
| `signoff/` | sign-off configurations, locked limits, report excerpts |
| `scripts/` | CI, the project's own checks and the hand-off |
| `doc/` | specification, interface, verification plan, design review, hand-off views, integration notes, release note |
| `eco/` | patches of the three ECO revisions to the frozen RTL, bench, model and cases |
| `runs/` | table and records of the runs |
