Project checks
==============

The project's own checks ran on the routed tile and the routed cluster of
commit ``c036b05``. Each was first seen to fail on a bad input of its own
(``make tile-round-trip-fault``, ``clock-report-fault``, ``flat-timing-fault``,
``reset-check-fault``, ``scan-shift-tile-fault``, ``scan-shift-cluster-fault``,
``cell-mix-fault``).

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
round trip             5 cycles, 6.25 ns; slack at SS: R 170.6, R bypass 176.8,
                       P 33.9, M1 203.2, M2 53.5, A 39.6, W 313.4 ps
tile clock             4,152 sinks; insertion 195 to 214 ps at SS, skew 18.3 ps;
                       103 to 115 ps at FF, skew 11.5 ps
reset                  96 samples of every control output, none unknown
scan shift, tile       4 chains of 1,038 flops, 384 bits, no error
scan shift, cluster    4 chains of 12,456 flops and 12 lockup latches, one of 6,113
                       and one of 87; 576 bits, no error
cell mix               SLVT 2.7% of the tile's cells, 1.2% of the top's;
                       utilization 55.3% of the tile's free core
=====================  ==============================================================

The first flat timing run, on the cluster before the wider hold margin, found
the same hold miss as K1 on ``tr_in_data[241]`` (-7.8 ps on the top's own
views, -1.4 ps flat in shift mode) and a flat setup slack of +31.0 ps inside a
tile. The hold margin of 25 ps cleared both.

On the final cluster, flat timing passed with every tile's parasitics: setup
+31.0 ps at SS inside ``u_tile_1``'s detector, hold +9.8 ps (functional) and
+8.6 ps (shift) at FF, both on ``scan_in[1]`` into a tile's first scan flop.
The same script's view of the top alone on the tile's timing views missed hold
by 0.07 ps on that path into ``u_tile_0/scan_in[1]``, where the sign-off
command's slack check on the same views passed. The script fails on it, and
the miss stands in ``signoff/pending``.
