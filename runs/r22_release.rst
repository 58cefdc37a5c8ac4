Release 1.5 runs
================

The release run of 1.5 is one ``make signoff`` from a clean clone, with
``build/`` a link to an empty folder, an empty home folder, the locked files
beside the clone, four threads for every layout stage and seven cores for
each sign-off run. It rebuilds every layout of releases 1.1 to 1.5 from RTL
to GDS and views, checks the routed DEFs of releases 1.1 to 1.4 against
``runs/routed_defs.sha256``, hands off every set of views, signs off the two
new tiles side by side and then the two new tops, and runs the project's own
checks on the new tiles and tops. Three attempts stopped before sign-off,
the fourth signed off both tiles but not the tops, and the fifth (commit
``38857c9``) signed off all four configurations.

First attempt
-------------

The run of commit ``fedfc6a`` stopped after 10 minutes in the 800 MHz
tile's cone stage. CI ran on the same machine at the time, its mutants on
every core, and the checker left 8,542 points of the tile's comparison
undecided; on the same two netlists on a quiet machine it decided them all
in 27 s. The comparison now runs such a round again, up to three times
(commit ``e2c8fbd``), and the cone script still refuses a report with any
undecided point.

That CI run, on a clean clone of ``fedfc6a`` with an empty home folder, was
stopped to free the machine for the release run: 31 of its 32 steps had
passed, and the last, the third revision's cluster function groups, had
passed lock, design, bench (16 runs) and coverage (98.8% of lines, 98.0% of
branches) and was in its mutants.

Second attempt
--------------

The run of commit ``e2c8fbd`` built every stage in 13 minutes and stopped at
the DEF checks::

   build/tile/6_final.def: OK
   build/cluster/6_final.def: FAILED
   build/eco/6_final.def: FAILED
   build/tile_900/6_final.def: OK
   build/cluster_900/6_final.def: FAILED
   build/eco2/6_final.def: FAILED
   build/eco2_900/6_final.def: FAILED

Both tiles matched; every top did not. The top's hold ECO, which the tops of
releases 1.1 to 1.4 run too, had been changed for the third revision to
unlock and reroute every cell whose master its repair changes. That is
right after the setup repair of the new cells, which resizes them, but it
also moved cells that the hold repair resizes in the earlier releases. The
checks of the ECO scripts against the DEF checksums had been made before
that change and not repeated. The script now treats resized cells apart
only where the setup repair runs (commit ``3f66648``), and the third
revision's tops were built again on the restored starts X1 and GX1.

Sign-off of the tops
--------------------

Y3, a whole run of ``slv_cluster_eco3`` on the top built from ``3f66648``,
was stopped in its mutants to land the work; GY3 ran the logic and timing
groups of ``slv_cluster_900_eco3``. Both found faults that the recording
runs Y1 and GY1 had not run::

   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 9 changes: u_apb_bank.u_core_live_sync.first$_DFF_P_ (added), ...
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 6238 registers' next states differ from the synthesised netlist: u_core_regs.response_error
   (GY3: 4 of 6238 ... u_core_regs.response_data[15], u_core_regs.response_data[4], u_core_regs.response_data[5], u_core_regs.response_data[7];
    rtl fails on the same registers)

Every other check that Y3 and GY3 reached passed: lock, design, size,
placement, structure, grid, crossings (with the new synchronizer's entry),
parasitics, electrical, corners, slack, macros, exceptions, clocks,
constrained, sdc, levels and, in Y3, lvs.

The comparison of the two syntheses pairs registers by name or by
behaviour, and had paired some ``response_data`` bits with other bits; the
cone script took only the candidate side's register of such a point as
changed, so four bits kept their old cones in the 900 MHz top. Both sides'
registers now count (commit ``7d905c0``), and the comparison of the
800 MHz top then names every ``response_data`` bit. It does not name
``response_error``, whose difference at 800 MHz is not yet explained: the
patch takes the core reset off that register, so its next state did change,
and the most likely cause is that the comparison paired it by behaviour
with a register that it matched. A pairing that the checker chooses cannot
prove an ECO complete, so the next attempt compares the ECO's routed netlist
with the synthesized one, as sign-off does, and moves every register that
differs. The
nine new flops are new sinks of the clock trees and are now listed in
``frozen.except`` with a reason, as release 1.2 listed its STOP_AT flops.
Neither change is laid out yet, so the next work is to build the tops again,
find the cause of ``response_error``, repeat Y3 and GY3 in full, record the
tops' figures again and then make the release run.

The 800 MHz top built again with both changes (commit ``7d905c0``, and a
hold ECO that keeps every start cell in place also where its repair resizes
one) gave, in the groups ``equiv`` and ``frozen``::

   FAIL  frozen       5 of 6 items passed
           fail placement: 1 changes: _23352_ (was 22.626 82.89 MX, is 22.68 82.89 MX)
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 6238 registers' next states differ from the synthesised netlist: u_core_regs.response_error

The clock-tree changes are accepted now; ``response_error`` still differs,
and one start cell moved by one site width, which the earlier build of the
same top did not do. Both are open. The seven earlier routed DEFs still
matched their checksums after this build. The 900 MHz top was not built
again.

Cones proved before layout
--------------------------

The comparison's last round had ended at unpaired registers, with the note
"5 points rest on registers without partner and were not compared in full",
and it does not name those points. In the 800 MHz top the golden
``u_core_regs.state[0]`` had no partner, and ``response_error``'s next state
reads the access state, so it was most likely one of those points; the
comparison also named other groups first when run with eight threads in
place of four. The cone stage no
longer trusts it to be complete (commit ``f871eef``): ``flow/eco/cones.py``
writes the frozen netlist with the cones moved in as ``apply_cones.tcl``
moves them, a proof register by register against the new synthesis follows
(``flow/eco/cones_proved.sh``), and each register or output that it finds
differing joins the cones of the next round. Only a proof ends the stage.

The proof failed once as it should: in round 1 of the 800 MHz top it named
``u_core_regs.response_error``, and round 2 proved the cones with 268
changed registers and 1,028 cone cells. The 900 MHz top, whose cones took
both sides' registers for the first time, proved in round 1 (272 changed
registers, 1,051 cone cells), as did both tiles, whose cone files came out
byte for byte as before.

The moved start cell ``_23352_`` was placed at 22.626 um in the database
after the cones were routed and at 22.680 um after the hold ECO, so a
legalization inside that stage's repairs moved it. The hold ECO of the third
revision now locks every start cell before its repairs (``ECO_KEEP_START``);
releases 1.2 to 1.4 run it as before, and all seven earlier routed DEFs
matched their checksums after the rebuild.

Y4 and GY4 ran the groups ``equiv``, ``rtl`` and ``frozen`` on the tops
built from ``f871eef``: all three passed at both grades (6238 registers
compared, no start cell moved). TE3 and GTE3 signed off the rebuilt tiles
again (same DEFs as TE1 and GTE1): SIGNOFF PASS, 29 passed, ``record``
held. Y5 and GY5 recorded the tops' figures again with the groups that give
them.

Third attempt
-------------

The run of commit ``9afc9ab`` rebuilt every layout in 12 minutes, the
800 MHz top's cone stage again finding ``response_error`` in round 1 and
proving its cones in round 2, and all seven earlier routed DEFs matched
their checksums. It then stopped at the hand-off, which copies the views of
every release, because ``make signoff`` built the views of the third
revision only: nothing had built release 1.2's top views. ``make signoff``
now builds the views of every release that the hand-off copies (commit
``c137eff``).

Fourth attempt
--------------

The run of commit ``c137eff`` went through in 76 minutes. It rebuilt every
layout of releases 1.1 to 1.5 with their views, all seven earlier routed
DEFs matched their checksums, every hand-off step passed, and every project
check passed on the new tiles and tops: round trip 5 cycles on both tiles,
tile clocks, scan shift through every chain, reset, cell mix, the combined
drop, the removed-gate lists of all four layouts, and flat timing at
800 MHz +37.3 ps setup and +4.2 ps hold, at 900 MHz +32.0 ps and +4.0 ps.
The sign-off command gave::

   SIGNOFF PASS slv_tile_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_tile_900_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL slv_cluster_eco3 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL slv_cluster_900_eco3 (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, faults

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   fail slew/func/TT: 60.136 ps (at most 60), u_core_regs.u_apb_live_sync.first$_DFF_P_/CLK; 2 of 6286 pins over

These are runs TE4, GTE4, Y6 and GY6. ``equiv``, ``rtl`` and ``frozen``
passed at both tops, and so did bench, coverage, mutants, gatesim, power,
ir, drc and lvs. Y6 failed only ``record``: the recording runs Y1 and Y5
ran groups that do not give the count of timed endpoints, so no recording
run had written it. Y7 records it with the timing groups.

GY6 failed the clock slew at TT by 0.136 ps at a new flop's clock pin. The
top's cone script had hung five of the nine new flops on one leaf of the
``clk`` tree (``clknet_leaf_73_clk``), whose buffer was sized for the sinks
that it had. A rule of at most two new flops a leaf (commit ``7e5e5b2``)
left the 800 MHz top and release 1.2's top as they were, and sent the 900 MHz
top's third to fifth new flops to the nearest leaves with room by their
buffers' places; GY7, a run of the timing, layout and logic groups on that
rebuilt top, then read 134.65 ps of slew at TT at
``u_core_regs.u_bank_core_live_sync.out_sync`` (3 pins over), since the
chosen leaf's buffer lies far from the flop. GY7 also read 30.7 mW, because
the rebuild had made a new tile GDS that the tile's sign-off run did not
match, so the tiles' share was left out; its figures were not kept, and the
rule was reverted (commit ``0cad189``). A new flop's leaf has to be chosen by
the wire that the leaf gains, or the new flops need a leaf buffer of their
own; that is open.

The comparison of the two syntheses is not repeatable when the machine is
loaded: two runs of it side by side on the 900 MHz netlists, with one
thread each, named 240 and 242 differing points. The proof makes every cone
set complete, but the set, and with it the removed gates and the layout,
can differ from one clean build to the next: the release run's 900 MHz top
removed 970 gates, the rebuild for GY7 962 with 1,033 cone cells in place
of 1,051. The removed-gate lists of the configurations then fail the
project's check on the next build. The cone set has to become an input of
the build (generated once, committed with its generator, and proved at
every build) before the next release run.

Cone sets and clock leaves
--------------------------

The machine was replaced before this step, so every layout was built again
from an empty ``build/`` at commit ``59191ad`` (about 20 minutes for all of
releases 1.1 to 1.5). The 900 MHz top's cone stage found 272 changed
registers and 1,051 cone cells, as the release run of ``c137eff`` had.

Its cone script had hung five new flops of ``u_core_regs`` on
``clknet_leaf_73_clk``, whose buffer (BUFx10) stands 100 um east of them;
with them the leaf had eleven sinks. The leaves within 15 um of the flops hold 25 to 30 sinks
each; the script's limit of 20 sinks passed over all of them, and among the
rest it chose by the buffer's distance. The limit was taken from the tree
builder's cluster size, but the builder had made larger leaves. Commit
``7eb861b`` therefore lets a new flop take any leaf of its clock smaller than
that clock's largest leaf and chooses the one with a sink nearest to the new
flop, the leaf that gains the least wire (``ECO_LEAF_BY_WIRE``, set for the
third revision only, so that the layouts of 1.2 and 1.4 stay as they are).
The nine new flops of each top then went on leaves beside them, at most two
a leaf; at 900 MHz the five of ``u_core_regs`` on ``clknet_leaf_13_clk``,
``clknet_leaf_30_clk`` and ``clknet_leaf_31_clk``.

The same commit makes the cone set an input of the build. ``make
tile-eco3-cone-set``, ``grade-tile-eco3-cone-set``, ``eco3-cone-set`` and
``grade-eco3-cone-set`` ran the comparison and the proof's rounds once and
wrote ``eco/cone_sets``: 81 changed and 4 removed registers in each tile,
268 changed registers and 2 outputs in the 800 MHz top (the proof added
``response_error`` in round 2, as before), and 272 and 2 in the 900 MHz top
(proved in round 1). Every build now proves its committed set at once, and
the cone script checks that the set names every removed register and every
register that reads a new or removed one. Each way of failing was seen once:
the tile's set with its first removed register left out stopped at that
check (``make tile-eco3-cone-set-fault``), and the 800 MHz top's set with
``response_error`` left out, which no structural check can find, failed the
proof (``make eco3-cone-set-fault``). While that check was written, the same
short tile set passed the proof, because an unread register left in the
frozen netlist changes no output; that is why the cone script checks the
removed registers itself. Dropping a bit of ``host_step``, which the
comparison names, also passed the proof: the comparison names registers
whose next state did not change, so the sets hold more cones than the
mends need, which costs cells, not function.

Built from the sets, all four layouts gave the same removed-gate lists and
cone counts as the release run of ``c137eff``, and the configurations
needed no change. The runs on these layouts, with the working tree at
``7eb861b``:

::

   TE5   SIGNOFF PASS slv_tile_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   GTE5  SIGNOFF PASS slv_tile_900_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   Y8    SIGNOFF PASS slv_cluster_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   GY8   SIGNOFF FAIL slv_cluster_900_eco3 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

GY8 passed ``clocks``: no clock pin over the slew limit. Its ``record``
failed only for the count of timed endpoints, which no recording run of
this configuration had written; GY9, a recording run of the groups
constrained, clocks, sdc, corners and electrical, wrote it (30,322). The
project's checks on the same layouts passed: flat timing +37.3 / +4.2 ps at
800 MHz and +33.2 / +4.0 ps at 900 MHz, reset, scan shift through every
chain of both tops and both tiles, cell mix, round trip and tile clocks.

Fifth attempt
-------------

The run of commit ``38857c9`` went through in 95 minutes with exit 0. It
rebuilt every layout of releases 1.1 to 1.5 with their views, all seven
earlier routed DEFs matched their checksums, every hand-off step passed,
the removed-gate lists of all four layouts matched their configurations
(308, 311, 1,000 and 970 gates), and every project check passed on the new
tiles and tops. The sign-off command gave::

   SIGNOFF PASS slv_tile_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_tile_900_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_900_eco3: 31 passed; not applicable: antenna, rebuilt, faults

These are runs TE6, GTE6, Y9 and GY10; each passed ``record``, so their
figures are within 2% of ``runs/signoff.csv``. Figures: tiles +59.3 ps and
+47.8 ps setup at SS, +10.7 ps and +11.4 ps hold at FF; tops +119.3 ps and
+78.7 ps setup, +3.6 ps and +3.2 ps hold; ECO cells added 384, 398, 1,044
and 1,069, removed 308, 311, 1,000 and 970, none moved; power at TT 4.99,
5.66, 87.04 and 98.63 mW; flat timing +37.3 / +4.2 ps and +33.2 / +4.0 ps;
combined drop at the worst tile 1.20% / 1.18% and 1.39% / 1.40%. The rows
``finding:wrap_voltage`` and ``finding:host_step`` then left
``signoff/pending``, which holds no other row, so the file is gone.
