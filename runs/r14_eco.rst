Functional ECO of release 1.2
=============================

Release 1.2 adds the STOP_AT register and ID 0x534C5602 to the cluster as an
ECO on the routed top of release 1.1 (run K19), which ``make`` rebuilds byte
for byte. The RTL change is a patch that make applies to a copy of the
sources. We synthesized the patched RTL with the release's script, compared
both syntheses register by register, and moved the new fan-in cones into the
routed database with the start cells locked (``make eco-final``). E1 was the
first sign-off of the ECO layout, E2 the recording run.

What changed
------------

The comparison of both syntheses named 8 registers whose next state differs
(the APB bank's ``state``, ``request``, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata[1:0]``, and the core registers' ``response_error``). It cannot
pair the 17 new STOP_AT flops, so it left out the 20 registers that read one
(``response_data[16:0]`` and the sequencer's ``running``, ``waiting`` and
``fetching``), which the cone script found from the new netlist. The new
cones of these 45 registers hold 448 gates, and with the 17 flops they are
the 465 cells that the ECO adds, against a goal of at most 930.

=============================  =======
ECO layout (E2)                Count
=============================  =======
cells added                    465
cells removed                  191
cells resized                  0
cells moved                    0
nets routed again (sign-off)   1,109
old-cone gates kept            243
=============================  =======

Of the 434 gates in the old cones, 191 drove nothing once their registers
took the new cones and were removed, repair buffers among them; 243 also feed
unchanged registers and stay. The new cells stand in the west logic between
the SRAM stacks, next to the core registers and the sequencer
(``doc/images/slv_cluster_eco_west.png``). Each new flop hangs on the nearest
core leaf with fewer than 20 sinks, 13 leaves in all, and chain 4 grew from
6,113 to 6,130 flops; chain 5 is unchanged at 87. The release's hold ECO ran
on the result with its own margins and added no cell: the new paths and the
new shift hops already held at least the 3 ps margin at FF.

Before and after
----------------

=================================  ==================  ==================
Figure                             1.1 (K19)           1.2 (E2)
=================================  ==================  ==================
setup at SS                        +154.3 ps           +154.4 ps
hold at FF                         +3.0 ps             +3.0 ps
flat timing, setup / hold          +57.0 / +4.2 ps     +57.0 / +4.2 ps
top cells, placed                  25,643              25,917
cell area (top)                    3,960 um2           3,986 um2
power (TT, workload)               86.99 mW            87.02 mW
static drop VDD / VSS (top)        0.92% / 0.99%       0.92% / 0.99%
worst tile, both levels            1.20% / 1.17%       1.20% / 1.17%
chain 4 / chain 5                  6,113 / 87          6,130 / 87
DRC markers (sampled, 17 rules)    193,938             194,221
=================================  ==================  ==================

Run time
--------

The ECO's stages against a rebuild of the top from synthesis, both with four
threads on this machine, in the first release run of 1.2:

====================================================  ========
Step                                                  Time
====================================================  ========
ECO: patch, synthesis, comparison and cones           25 s
ECO: cones into the database, route, hold ECO, fill   18 s
ECO: extraction, reports and GDS                      17 s
ECO in all (``make eco-final``)                       60 s
top from synthesis to GDS (``make cluster-final``)    97 s
====================================================  ========

The layout tool takes the whole top through in under two minutes, so the ECO
saves less time here than it would on a slower flow; what it keeps is the
signed-off layout itself.

What failed on the way
----------------------

* E1 failed ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``power``,
  ``ir``, ``goals`` and ``record``: the patched copy still held the bench of
  1.1, which expects ID 0x534C5601, so every run stopped at its first check
  (design review, finding E-1). Every layout check passed: frozen, equivalence
  with the new synthesis, timing at every corner in both modes, DRC, LVS and
  the levels check.
* The patched bench then failed ``events`` in sign-off on the new ``stop_at``
  case, because the bench read its cases from ``tests/cases`` at the
  project's root, the frozen ones. A plusarg with the copy's path served the
  runs but not the power run, whose workload sign-off matches to a run by its
  plusargs. The bench now reads the cases beside its own source file.
* The first trial joined ``stop_at_substep[14]`` to the chain in front of a
  flop whose predecessor hangs on another leaf, so one shift hop crossed
  leaves (finding E-5). The ECO now joins each new flop in front of a flop
  whose predecessor shares its leaf; the layout changed only there.
