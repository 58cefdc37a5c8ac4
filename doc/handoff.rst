Hand-off views
==============

The cluster goes to the chip team as the hard macro ``slv_cluster``. The
views of ``slv_tile`` go with it, so that the cluster can be timed flat with
each tile's own netlist and parasitics, or a tile checked on its own.
The cluster handed off is the ECO revision of release 1.2, the routed top of
release 1.1 with the STOP_AT change moved in. ``make handoff`` collects the
tile and that top from their routed results into ``build/handoff/slv_tile/``
and ``build/handoff/slv_cluster/``, writes the constraints of each mode and
lists every file with its SHA-256 in ``build/handoff/manifest.txt``. It takes
the results as they stand and rebuilds no stage, so a hand-off of a stale
layout is possible. ``make signoff`` rebuilds both levels of 1.1 and the ECO
revision to GDS and views first and then hands off. The views of the 1.1 top
still come from ``make cluster-views`` into ``build/cluster/views/``, beside
its GDS, netlist and SPEF under ``build/cluster/``.

The 900 MHz grade of release 1.3 goes as a set of its own. ``make handoff``
writes the same files of the grade's tile and top into
``build/handoff/grade_900/slv_tile/`` and ``build/handoff/grade_900/slv_cluster/``,
with their own manifest, from the stages ``grade-tile-final``,
``grade-tile-views``, ``grade-cluster-final`` and ``grade-cluster-views``.
The names of the files and cells are those of 800 MHz, so the two sets must
not be mixed: each set's SDC sets its own period (1,250 or 1,111 ps), and
the grade's Liberty views carry the grade's timing. ``make
grade-handoff-clocks`` gives the grade's insertion delays.

The second ECO revision of release 1.4 adds two more sets, one a grade:
``build/handoff/eco2/`` holds the 800 MHz tile with the second revision's
top (stages ``eco2-final`` and ``eco2-views``), and
``build/handoff/grade_900_eco2/`` the grade's tile with the grade's second
revision (``grade-eco2-final`` and ``grade-eco2-views``). Each has the same
files and its own manifest. ``make eco2-handoff-clocks`` and ``make
grade-eco2-handoff-clocks`` give their insertion delays.

The third ECO revision of release 1.5 changes both levels and adds two more
sets: ``build/handoff/eco3/`` holds the third revision's 800 MHz tile with
its top (stages ``tile-eco3-views``, ``eco3-final`` and ``eco3-views``), and
``build/handoff/eco3_900/`` the grade's (``grade-tile-eco3-views``,
``grade-eco3-final``, ``grade-eco3-views``). The new tile's abstract equals
the frozen tile's of its grade byte for byte, so the top's floorplan and
wires stand, but its Liberty views and GDS are the new tile's and must not be
mixed with an earlier set's. ``make eco3-handoff-clocks`` and ``make
grade-eco3-handoff-clocks`` give their insertion delays. A chip built from
release 1.5 takes one of these two sets.

Files
-----

Each file is built by the stage target named in the table and copied or
written by ``make handoff``.

=============================  ===========  ==============  ==================
File                           Level        Corner or mode  Built by
=============================  ===========  ==============  ==================
``slv_cluster.gds``            cluster      all             ``eco-final``
``slv_cluster.lef``            cluster      all             ``eco-views``
``slv_cluster_slow.lib``       cluster      SS              ``eco-views``
``slv_cluster_typ.lib``        cluster      TT              ``eco-views``
``slv_cluster_fast.lib``       cluster      FF              ``eco-views``
``slv_cluster.v``              cluster      all             ``eco-final``
``slv_cluster.spef``           cluster      all             ``eco-final``
``slv_cluster_func.sdc``       cluster      func            ``handoff``
``slv_cluster_shift.sdc``      cluster      shift           ``handoff``
``slv_tile.gds``               tile         all             ``tile-final``
``slv_tile.lef``               tile         all             ``tile-views``
``slv_tile_slow.lib``          tile         SS              ``tile-views``
``slv_tile_typ.lib``           tile         TT              ``tile-views``
``slv_tile_fast.lib``          tile         FF              ``tile-views``
``slv_tile.v``                 tile         all             ``tile-final``
``slv_tile.spef``              tile         all             ``tile-final``
``slv_tile_func.sdc``          tile         func            ``handoff``
``slv_tile_shift.sdc``         tile         shift           ``handoff``
``manifest.txt``               both         all             ``handoff``
``clock_insertion.txt``        cluster      SS, TT, FF      ``handoff-clocks``
=============================  ===========  ==============  ==================

The cluster's GDS already holds the tile's layout, and its netlist
instantiates ``slv_tile`` and ``fakeram_256x64`` as cells. The Liberty views
state these nominal conditions:

======  ============  ===========  ======
Corner  Kit cells     Temperature  Supply
======  ============  ===========  ======
SS      ``*_SS_*``    100 C        0.63 V
TT      ``*_TT_*``    25 C         0.70 V
FF      ``*_FF_*``    0 C          0.77 V
======  ============  ===========  ======

Constraints
-----------

The constraints of the tile are ``constraints/slv_tile_func.sdc`` and
``constraints/slv_tile_shift.sdc``. The cluster has one file,
``constraints/slv_cluster.sdc``, read with ``SIGNOFF_MODE=func`` or
``SIGNOFF_MODE=shift``. These sources place every port budget against the
mean clock arrival at the level's registers through the port-budget procedures
that the sign-off installation provides, which only a session with the routed layout and a built tree
can answer. The hand-off SDC is therefore what the timer writes back after
reading the routed netlist, its SPEF and the libraries of all three corners,
with the tree marked as built. Every value in it is a plain number, and each
port delay carries ``-reference_pin`` on the one register whose arrival stays
nearest the mean at all three corners. The files read without those procedures.

Read a hand-off SDC after the netlist and before the SPEF. Read after the
SPEF, its ``set_load`` on the output ports is lost until the SPEF is read
again. The SRAM's derate stands three times in the cluster's files, once for
each corner's copy of its single view.

``make handoff`` reads every written SDC back in a fresh session without those
procedures and fails the hand-off unless

* the file holds only commands that ``write_sdc`` writes, and names neither
  the procedures nor their file,
* every port delay has a reference pin,
* ``check_setup`` is clean, apart from ``rst_n`` and ``presetn`` at the
  cluster, which are bounded by ``set_max_delay`` and carry no input delay,
  and
* the worst setup and hold slack at each corner agree with the writing
  session within 0.01 ps.

Messages that the timer logs on its own during ``check_setup`` are shown and
not judged. At the cluster they name the tiles' ``ld_id`` pins, which the top
ties to each tile's number and which the tile's timing view cannot see
through. ``make handoff-fault`` shows the check reject a written SDC that
sources the procedures again, and one without the delays of the event inputs. The
sessions' logs and checks stay in ``build/handoff/work/``.

The reference registers and slacks below come from the hand-off of the
release run of 1.2 (layouts of T9 and E4), in ``build/handoff/work/*.check``.

========  ==========  ================================================
Level     Clock       Reference register (both modes)
========  ==========  ================================================
tile      ``clk``     ``g_lane[2].lane.m1_direct[23]$_DFF_P_/CLK``
cluster   ``clk``     ``u_core_regs.curve_write_data[20]$_DFF_P_/CLK``
cluster   ``pclk``    ``u_apb_bank.apb_prdata[24]$_DFFE_PP_/CLK``
========  ==========  ================================================

Worst slack in ps, the cluster with the tile by its Liberty views:

==========  =====  ========  =======  ========  =======  ========  =======
Level       Mode   SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
==========  =====  ========  =======  ========  =======  ========  =======
tile        func   +57.0     +19.0    +218.3    +18.4    +275.9    +10.8
tile        shift  +3138.7   +19.0    +3272.0   +18.4    +3347.3   +10.8
cluster     func   +107.8    +10.1    +260.7    +10.5    +315.2    +4.2
cluster     shift  +519.4    +10.1    +749.7    +10.5    +815.2    +4.2
==========  =====  ========  =======  ========  =======  ========  =======

The FF hold at the cluster is on the hop from the south trace stage, which is
clocked one tree level early, to the north one, in both modes, and the tile's
on a scan hop inside its zero-crossing detector.
These sessions time the routed netlists with the flow's own extraction. The
sign-off command extracts again and reads the tile at +65.2 ps setup and
+10.7 ps hold, and the ECO revision's top at +154.4 ps and +3.0 ps (T9 and
E4; the 1.1 top read +154.3 ps and +3.0 ps in K22).

What the views leave out or estimate
------------------------------------

The SRAM ``fakeram_256x64`` has a typical view only. The constraints derate
its delays by 10% each way, and the cluster's SS and FF views take its arcs
from that same view. Every figure that rests on it is an estimate. These are
the timing of each path through the three SRAMs at every corner, the
cluster's power and IR drop (3 mW counted for each SRAM), and the areas that
include the macros.

ASAP7 has one set of RC rules, so one SPEF a level serves every corner. The SS
and FF views differ in their cells only, not in their wires.

Crosstalk is not analysed. The SPEF files hold coupling capacitors, which the
timing here counts as capacitance to ground, and neither the views nor the
constraints carry a delay or noise margin for crosstalk.

ASAP7 has no LVS deck. Sign-off holds each cell's layout to its library's and
traces the GDS's metal and vias to every pin, supplies included, and extracts
no device. The SRAMs are black boxes taken as their LEF pins, and at the top
the tiles are traced to their pins and not inside.

DRC runs the flow's deck on a sample of the die's 10 um windows and does not
judge the markers of rules that the kit's stock blocks break as well. Those
markers stay in the GDS.

=======  ==============  =========================================
Level    Windows judged  Markers in rules that stock blocks break
=======  ==============  =========================================
tile     36 of 81        10,788 in 7 rules (T9)
cluster  244 of 1,220    194,221 in 17 rules (E4)
=======  ==============  =========================================

The Liberty views are abstracts of each level at one corner a session,
written from the final constraints without ``set_driving_cell``, because a
driving cell on the clock port would be counted into every arc. The
cluster's views time each tile by the tile's own views, not flat.

Clock insertion delay
---------------------

The cluster's Liberty views state the insertion delay of ``clk`` and ``pclk``
as a minimum and a maximum clock tree path, each a table over the port's input
transition. The minimum is the earliest register's early arrival and the
maximum the latest register's late arrival, so the spread holds the skew and
the 5% early and late derates of the constraints. The minimum of ``clk`` is
set by the south trace stage and the event input register, which are clocked one
tree level early (Mapusar-SLV specification, Timing budget).
``make handoff-clocks`` reads the three handed-off views, and
``make handoff-clocks HANDOFF_RUN=E4``
also names the run. Its output ``build/handoff/clock_insertion.txt`` gives the
commit and the SHA-256 of each view, which match the manifest, and the delays
at 0 and 20 ps of input transition for both edges.

The figures below come from the views of the release run of 1.2 (E4). The
ECO moved no clock-tree cell, so ``clk`` is as in 1.1 to the tenth of a
picosecond, and ``pclk`` within 0.3 ps.

Rising edge at the port with an ideal input transition, in ps:

========  ======  =======  =======
Clock     Corner  Minimum  Maximum
========  ======  =======  =======
``clk``   SS      385.7    533.5
``clk``   TT      288.9    399.1
``clk``   FF      231.2    319.9
``pclk``  SS      61.6     67.8
``pclk``  TT      43.7     48.1
``pclk``  FF      33.5     37.1
========  ======  =======  =======

The grade's views (GK1, ``make grade-handoff-clocks HANDOFF_RUN=GK1``), in
the same way:

========  ======  =======  =======
Clock     Corner  Minimum  Maximum
========  ======  =======  =======
``clk``   SS      406.0    542.6
``clk``   TT      306.5    402.2
``clk``   FF      243.3    326.6
``pclk``  SS      50.7     56.4
``pclk``  TT      36.4     40.4
``pclk``  FF      28.6     31.6
========  ======  =======  =======

Each 10 ps of input transition adds between 2.9 and 3.7 ps to either clock.

Layout pictures
---------------

``make doc-pictures`` draws these from the routed DEF of each level. The tile
shows its cells and signal wires, the cluster its own cells and wires over the
tiles' abstracts, and the last picture the top's power straps on M8 and M9
alone.

.. image:: images/slv_tile_routed.png
   :width: 400

.. image:: images/slv_cluster_routed.png

.. image:: images/slv_cluster_grid.png

``make eco-picture`` draws the ECO revision's layout with its 465 new cells
outlined in red, over the whole top and over the west logic, where they all
stand but two.

.. image:: images/slv_cluster_eco.png

.. image:: images/slv_cluster_eco_west.png
   :width: 500
