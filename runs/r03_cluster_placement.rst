Cluster placement
=================

The top was synthesized with the tile as a black box and placed with the
tile's own views as twelve macros, two rows of six on the spine, and the three
SRAMs at the west end facing east.

R6, synthesis at SS, missed by 82.3 ps on one path: ``pr_ready`` into the
enables of the 64 ``pr_data`` flops, a fanout of 65 before any buffering. The
RTL already used ``pr_ready`` only to select the refill of the output
register and the pointers, so the miss is a fanout that placement buffers.

R7 placed the top at +47.5 ps setup (TNS 0) with 26,112 cells and 3,121 taps.
Hold missed by 3.3 ps (TNS -14.4 ps), all at the SRAMs' write-data pins, before
the clock tree and its hold repair. Every channel measured 10.04 to 10.09 um
under a hard blockage with no cell in it, all pins stood on their planned
sides, the lower row R0 and the upper MX, and the floorplan check found six
chains (four through twelve tiles and twelve lockup latches each, then 6,113
and 87 flops).

The floorplan check rejected each of four planted faults (a buffer in a
channel, tile 7 turned to R0, ``pr_valid`` moved west, the routing layer
raised to M8), each run on a faulty copy of this placement.
