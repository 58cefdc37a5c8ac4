Cluster sign-off
================

K1 was the first whole sign-off run on the routed cluster. Of 29 checks, 22
passed; the seven that failed each had its own cause.

* ``slack``: hold missed by 8.3 ps at every corner on ``tr_in_data[241]`` into
  the south trace stage, and on 19 more trace bits at FF. The flow had
  repaired hold with a margin of 10 ps, but sign-off read these short paths
  from the channel ends about 18 ps below the flow's estimate. The top now
  repairs hold with a margin of 25 ps.
* ``equiv`` and ``rtl``: 48 tile scan inputs differ from the RTL, which ties
  them low, because the stitch joins the tiles' chains. They are now listed
  with the scan ports as rewired by the stitch.
* ``gatesim``: the events run failed from one random start, on the synthesized
  and the final netlist alike, with every probe word right but the first word
  of 5 sub-steps out of step. The bench draws ``pr_ready`` from ``$urandom``,
  which the gate-level runs reseed, so the back-pressure and with it the first
  word's time moved. The bench now judges the spacing only in the workload,
  which holds ``pr_ready`` high.
* ``power`` and ``ir``: the workload ran the bulk APB loads at a 1.6 ns
  ``pclk``, faster than the 10 ns constraint. The power run now passes
  ``+apb_ns=10`` and takes the window between the workload's start and stop.
* ``lvs``: 1,860 n-well strips, every row of the twelve tiles, were reported
  without a tap. The check recognizes taps only among the masters that the top
  itself places, and the tiles carry the LVT tap while the top placed the RVT
  one. The top now places the tiles' tap cell.

Two clean results from K1: mutants 26 of 30 and 16 of 20 before the better
tests of the survivors, and coverage over 90% of lines and branches.

K3, the whole run on commit ``c036b05`` after the fixes of K1 and K2, passed
every check:

::

   SIGNOFF PASS slv_cluster: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

==================  ===========  ===========
Figure              K1           K3
==================  ===========  ===========
setup slack         +104.2 ps    +134.2 ps
hold slack          -8.3 ps      +1.6 ps
failed checks       7            0
cell area           4,296 um2    4,515 um2
power (workload)    not known    87.7 mW
==================  ===========  ===========

The wider hold margin added 219 um2 of hold buffers. The excerpt of K3 stands
in ``signoff/reports/slv_cluster.txt``.
