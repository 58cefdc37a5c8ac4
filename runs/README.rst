Runs
====

One row per run that decided something. Slack is at SS with scan flops,
derates and uncertainty, hold at FF; both are from the flow's placed timing
with ideal clocks unless the stage says routed. Cell counts leave out taps and
fill. Area is standard-cell area with taps, in um2.

=====  =======  ====================  ========  ========  ========  ========  =====  ========  ==========================
Run    Level    Stage reached         WNS ps    TNS ps    Hold ps   Overflow  DRC    Area      Record
=====  =======  ====================  ========  ========  ========  ========  =====  ========  ==========================
R1     tile     synthesis, 3 lanes    -40.1     -1,903    n/a       n/a       n/a    3,309     `Lane count <r01_lanes.rst>`_
R1     tile     synthesis, 2 lanes    -26.6     -942      n/a       n/a       n/a    2,532     `Lane count <r01_lanes.rst>`_
R2     tile     global placement      +84.6     0         +13.9     n/a       n/a    3,790     `Tile placement <r02_tile_placement.rst>`_
R3     tile     early sign-off        n/a       n/a       n/a       n/a       n/a    n/a       `Tile placement <r02_tile_placement.rst>`_
R4     tile     global placement      +115.2    0         +11.3     n/a       n/a    3,816     `Tile placement <r02_tile_placement.rst>`_
R5     tile     routed (trial)        +37.1     0         +10.7     0         0      n/a       `Tile placement <r02_tile_placement.rst>`_
R6     cluster  synthesis             -82.3     -1,715    n/a       n/a       n/a    51,123    `Cluster placement <r03_cluster_placement.rst>`_
R7     cluster  detailed placement    +47.5     0         -3.3      n/a       n/a    94,667    `Cluster placement <r03_cluster_placement.rst>`_
=====  =======  ====================  ========  ========  ========  ========  =====  ========  ==========================

R5's slack is the sign-off command's own setup and hold at the routed tile
(``--only slack``), not the flow's. R6's area includes the three SRAMs and
R7's the macros' area too (twelve tiles and three SRAMs), so both rest on the
typical-only SRAM view and are estimates.
