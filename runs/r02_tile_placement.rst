Tile placement
==============

The tile was floorplanned at 52% utilization with every flop counted at its
scan flop's area, then swapped to scan flops, placed and stitched into four
chains of 1,038 flops.

R2, the first placement of the full RTL, met setup with +84.6 ps and hold with
+13.9 ps at 54.5% utilization (23,205 cells and 1,084 taps).

R3, the first early sign-off on that placement, failed ``sdc``: the tile's
configuration had no port budgets and the clock port no driving cell. The
budgets were added (inputs and outputs 64% of the period, since both sides of
every tile port are flops and the top's spine wire takes the rest), with a
driving cell on every input. The rerun passed lock, placement (taps), sdc,
constrained and exceptions (SIGNOFF PARTIAL, the best that an early run
gives).

Two more faults showed on the way. Timing-driven placement had built its own
inverter tree on ``scan_en``, so the scan-enable step found only 4 loads; the
step now traces through buffers and inverters, refuses an inverted load and
rebuilds a two-level tree by location (16 trunk and 182 leaf buffers for 4,200
pins). The sign-off equivalence check then found buffer and net names that
clashed, and the nets are now named apart.

R4, on the RTL after the timing changes of R1, placed at +115.2 ps and +11.3 ps
hold with 23,340 cells, SLVT 6.5%, and proved equal to the RTL with
``scan_en`` low. R5 took the same database to GDS as a trial: the router left
0 violations and 0 antenna violations after global routing overflowed by 6 and
then 2 tracks, and the sign-off command's slack, clocks, electrical, layout,
DRC and LVS groups passed on it. DRC judged 36 of the 81 windows; its 10,868
markers fall in the 7 rules that stock blocks also break.

==============  ======  ======
Figure          R2      R4
==============  ======  ======
WNS ps          +84.6   +115.2
hold ps         +13.9   +11.3
cells           23,205  23,340
utilization     54.5%   54.5%
==============  ======  ======
