Cluster clock tree and routing
==============================

The first tree (C1) hung the three SRAMs' clock pins on a leaf net of the
register tree. They came out 26 to 96 ps late and the hold repair needed 1,000
buffers, so C2 gives each SRAM its own copy of the leaf buffer nearest its
logic, which left 610 hold buffers and +111 ps of setup.

Global routing with the stock settings (G1) passed setup at +69.7 ps but the
repair added 13,568 buffers against crosstalk, which no limit asks for, and 85
edges ran into the routing reserve. Turning that repair off (G2) left 21
buffers and 58 edges. A reserve per layer (G3: M2 0.35, M3 0.25, M4 to M7
0.15, since the spine's horizontal wires need most of M4 and M6) left 24 edges
one track into the reserve and none over its real track count. Sweeps of
placement density, routability targets, padding and soft strips at the tile
pins were each worse and were dropped. Detailed routing then finished with 0
violations after 6 iterations.

=====  ==========  =========  ========  ========================
Run    Stage       WNS ps     Hold ps   Edges into the reserve
=====  ==========  =========  ========  ========================
C1     tree        0 TNS      +10.0     n/a
C2     tree        +111       +10.1     n/a
G1     global      +69.7      +10.2     85
G2     global      +56.4      +10.0     58
G3     global      +63.5      +10.0     24
=====  ==========  =========  ========  ========================

The register tree of the top reached 6,121 flops with 24.7 ps of spread at SS;
the port registers stood within 13.6 ps of their mean (30 ps allowed). The
tiles' clock pins were balanced to the tiles' own insertion delay from their
views, which put the tiles' registers between -15 and +51 ps of the top's
mean.
