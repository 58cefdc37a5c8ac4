Hold at the top and flat timing
===============================

After K3 the project's flat timing failed. The cluster timed alone on the
tile's views missed hold by 0.07 ps on ``scan_in[1]`` into
``u_tile_0/scan_in[1]``, while the flat run with every tile's parasitics passed
at +9.8 ps and the sign-off command read +1.6 ps on the same path.

Why the three readings differ
-----------------------------

The port budgets count from the mean clock arrival at the registers of the
session, and the input delay takes the register nearest that mean as its
reference pin. In the flat session the mean covers the tiles' 49,824 flops
too, which arrive 11.1 ps later on average than the top's own 6,172 (K3 at
FF), so the mean moved by 9.8 ps and the reference moved from ``u_probe_fifo.array[8][49]`` (267.8 ps at FF) to a tile
flop at 277.2 ps. That makes every input's hold 9.4 ps easier flat. The tile's
view itself matched the flat path: its hold arc on ``scan_in[1]`` (101.3 ps)
equals the tile's clock insertion less the pin-to-flop delay plus the flop's
hold, to 0.1 ps. Sign-off times the top with the tiles as macros, which are no
sinks of the tree, so its reference is the top's own mean as in the script.
The 1.7 ps between the script and the command came from the parasitics
(sign-off extracts its own, and put the capture clock 8.2 ps and the reference
register 10.5 ps later) and from the reference register, which the command
chooses with all three corners loaded.

So the view of the top is right, and the path simply had no margin. The flow
had repaired it to +20.3 ps, but on the global-route estimate, which took
its wire values from the kit's per-layer figures. Extracted, the same path
read 0.07 ps, the largest gap of any hold endpoint at the top (20.3 ps; the
median endpoint moved by less than 0.1 ps).

Fix
---

The layout tool can base its estimates on the kit's extraction rules. Both
levels now do so at every stage, after the clock tree too, where the tree's
own wire setting had ended them (the layout settings under ``tools/``). The
tile's estimates then read setup about 11 ps lower than before, because the
old per-layer figures had been pessimistic for setup, so the tile now repairs
setup with a 40 ps margin (20 ps left 25 ps after extraction, 40 ps left
57 ps, for 0.4% more cell area).

The remaining gap sits in the top's clock trunk. On ``out_word[20]`` of the
south trace stage the data arrived within 0.3 ps of the estimate, but the
upper tree levels (``clkbuf_1`` to ``clkbuf_3``) took 15 ps longer extracted,
which delays the capture clock at the channel ends. The 25 ps hold margin of
the top stays, and now stands for that trunk error (at most 13 ps on the
layouts measured) with the rest left as slack.

=================================  ========  =========  =================  ========
Top hold at FF, func               Estimate  Extracted  Largest gap at     Sign-off
                                   (ps)      (ps)       one endpoint (ps)  (ps)
=================================  ========  =========  =================  ========
K3, per-layer wire values          +15.1     +0.07      20.3               +1.6
first trial, extraction rules      +24.8     +17.8      8.7                n/a
K4, extraction rules and new grid  +24.2     +15.2      12.6               +12.7
=================================  ========  =========  =================  ========

The first three columns come from the flow's own databases: the estimate from
the global route, the extracted value from the routed SPEF, each read in the
layout tool's timer at FF with the functional constraints. On K4 the largest
gap sits on ``ev_data[3]``, whose capture register is clocked from the same
trunk at the west end.

Flat timing on the layout of K4 (the script ``make flat-timing`` runs, now in
the layout tool's timer, which took 74 s against 29 minutes before):

======  ======  ===  ==========  ===================
mode    check   cnr  flat (ps)   top on views (ps)
======  ======  ===  ==========  ===================
func    setup   SS   +57.0       +111.7
func    hold    FF   +10.8       +15.2
shift   setup   SS   +463.2      +463.2
shift   hold    FF   +10.8       +15.2
======  ======  ===  ==========  ===================

The flat hold now binds inside a tile (``zcd.divisor`` on its scan path,
repaired to the tile's 10 ps margin), and the top alone binds on the trace
inputs. The clock latency that the script reports is now taken from the
timer's arrival at each register, no longer from the sign-off installation's
internal procedures.
