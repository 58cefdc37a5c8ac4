Cluster IR drop
===============

K2, the second whole sign-off run on the cluster, passed every check but
``equiv``, ``rtl`` and ``ir``. The two comparisons stopped at once because the
tiles' scan inputs had been listed as rewired ports, which the command takes
only at the top's own ports; holding them low while ``scan_en`` is low, as the
tiles ignore them then, passed ``equiv`` (6 of 6) in a run of its own. DRC
passed on all of the top's windows and took 2,134 s of the run.

``ir`` measured 3.0% on VSS (21.1 mV) against the top's 2% share, worst at the
microcode SRAM in the south-west corner. The drop did not sit in the SRAM's
own connection: the M4 rails of the macro carried only microamperes each, and
M5 straps at a fifth of the pitch over the SRAMs (I1) moved the figure from
3.008% to 2.997%. The current instead ran over M9 and M8 from the nearest VSS
bump, 37 um away at the 40 um checkerboard, on one 1.6 um strap pair every
20 um. M8 and M9 are the kit's thinnest layers per square. A second strap pair
between the bumps (I2) brought the worst drop to 2.07%, now at the
magnetizing SRAM in the north-west corner, and a third (I3) to 1.99% on VDD
and 1.90% on VSS. The bump pitch stays 40 um.

=====  ======================================  ==========  ==========
Run    Grid                                    VDD         VSS
=====  ======================================  ==========  ==========
K2     one pair per 20 um                      below 2%    3.01%
I1     as K2, dense M5 over the SRAMs          below 2%    3.00%
I2     two pairs per 20 um                     below 2%    2.07%
I3     three pairs per 20 um                   1.99%       1.90%
=====  ======================================  ==========  ==========

The margin left at the top is small, so a later change that adds current at
the west end, or moves the SRAMs away from the bumps, needs this check again.

Correction: the routed grid of I3 and K3 did not hold the three pairs that
the table names. The layout tool kept one VDD and two VSS straps every 20 um
on each of M8 and M9 and dropped the rest without a message, as the record
`Cluster power grid <r10_cluster_grid.rst>`_ shows. I2's layout is no longer
at hand, and the same behaviour will have thinned its grid too.
