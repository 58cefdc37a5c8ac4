Second ECO revision at both grades
==================================

Release 1.4 moves the minimum program length (a PROG_LEN write below 10
refused) and ID 0x534C5603 into the routed tops of both grades: the 800 MHz
top of release 1.2 (run E2) and the 900 MHz top of release 1.3 (run GK1).
The tiles stay as released. ``make eco2-final`` and ``make grade-eco2-final``
run the ECO stages of release 1.2 on those starts, with the second
revision's patches, reference netlists and names of their own. X1 and GX1
are the first layouts; the release run rebuilt them byte for byte and
signed them off (X2, GX2).

What changed
------------

The first comparison of the start's synthesis with the new one named only
``apb_prdata[0]`` (the ID's bit 0), though its verdict said that ten points
differ, and the first layouts moved only that cone. The netlist comparison
now repeats with each named register's data pin tied low in both netlists,
until the checker proves the rest equal. It then named all ten registers:
``apb_prdata[0]``, ``prog_last[7:0]`` and ``response_error``. No new
register is read, and no flop is added. The cone of ``prog_last`` reaches
back through the access decode, so the new cones hold 146 gates at 800 MHz
and 149 at 900 MHz. Release 1.2's ECO ends at unpaired registers on its first
round, so its cones, and E2's DEF, stayed byte for byte.

=================================  ==================  ==================
ECO layout                         800 MHz (X1)        900 MHz (GX1)
=================================  ==================  ==================
start                              E2                  GK1
changed registers                  10                  10
cells added (goal: at most)        146 (292)           149 (298)
old-cone gates removed / kept      57 / 121            24 / 167
cells moved, resized               0, 0                0, 0
nets routed again                  302                 297
hold ECO                           0 cells             0 cells
flow setup at SS / hold at FF      +107.8 / +3.1 ps    +54.1 / +3.3 ps
ECO stages (route, final)          44 s, 37 s          42 s, 42 s
=================================  ==================  ==================

The new cells stand in the west logic beside the core registers
(``doc/images/slv_cluster_eco2_west.png``, ``slv_cluster_900_eco2_west.png``).
A first sign-off of each layout in the groups that need no bench (lock,
placement, size, structure, frozen, grid, rtl, crossings, parasitics,
electrical, equivalence, slack, corners) passed, as did the project's checks
on both (flat timing, reset, scan shift, cell mix).

Flat check reference
--------------------

The project's flat check took its port budgets from the register nearest the
mean clock arrival of every register, the tiles' included, where sign-off
times the top with the tiles as macros and takes the mean of the top's own
registers. It now ranks the top's registers only, checks each written
budget's reference against that choice, and reports the reference with its
offset from both means; ``make flat-reference-fault`` takes the budgets
against a tile register and must fail::

   FAIL core_clk port budget against u_tile_0/armed$_SDFFE_PP0P_/CLK, a register of u_tile_0
   FLAT TIMING FAIL (flat func setup)

The core clock's reference moved by the offsets below (ps, the mean arrival
of all registers less that of the top's registers, at SS for setup and FF
for hold), and the port paths' slack with it (ps, before -> after). The APB
clock reaches the top's registers only and kept its reference.

================  ==================  ==================  ==================  ==================
Figure            1.1 (K19)           ECO (E2)            grade (GK1)         second, 800 / 900
================  ==================  ==================  ==================  ==================
offset, setup     22.7                22.6                19.1                22.6 / 19.1
offset, hold      16.7                16.6                11.4                not measured
flat setup        +57.0, unchanged    +57.0, unchanged    +45.0, unchanged    +57.0 / +45.0
flat hold         +4.2, unchanged     +4.2, unchanged     +3.8, unchanged     +4.2 / +4.0
``pr_ready``      134.9 -> 160.9      132.0 -> 160.1      61.2 -> 83.2        131.5 -> 160.3 /
                                                                              63.7 -> 83.5
tile hold ends    10.8 -> 8.8         10.8 -> 8.9         11.9, unchanged     10.8 -> 8.9 /
                                                                              11.9, unchanged
================  ==================  ==================  ==================  ==================

Every worst path is register to register and keeps its slack. The port
inputs read 22 to 29 ps better and the scan inputs into the first tile 2 ps
worse, now as sign-off reads them. The released layouts stay as they are.

The grade's top repairs to a setup margin of 30 ps so that the old flat check
would pass its port inputs (design review, G-3). With the reference counted
from the top's registers, the check and sign-off take the same register
(offset 0.0 ps), and ``pr_ready``, the tightest port input, reads +83.2 ps
flat on GK1. So the margin was not needed for what it was set to cover, and
it is why the grade's top holds 5.5% SLVT against the planned 2%. A later
grade layout can drop it to the few picoseconds by which flat hold inside a
block differs from the block alone.

Not checked
-----------

* The hold offsets of the second revision's tops were not read out; their
  flat results are in the release run.
* The ECO layouts' sign-off figures are those of the release run (run record
  Release 1.4 run).
