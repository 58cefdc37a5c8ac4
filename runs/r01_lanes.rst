Lane count
==========

The first full synthesis of the tile at the slow corner counted the cells at
three and at two lanes, the two sizes that the plan accepts.

=====  =======  =====  ===========  =====  =================
Lanes  Cells    Flops  Area um2     SLVT   Worst slack ps
=====  =======  =====  ===========  =====  =================
3      21,378   4,152  3,309.3      6.6%   -40.1 (TNS -1,903)
2      16,056   3,668  2,532.1      5.9%   -26.6 (TNS -942)
=====  =======  =====  ===========  =====  =================

Three lanes come nearest the planned 27,000 cells a tile (21,378 against
16,056), so ``LANES`` stays 3 and a sub-step stays 32 cycles. The cell count
under the plan comes from the flops: ASAP7's flops give only QN, so about one
cell in five is an inverter behind a flop, and the estimate counted those
inside its 27,000.

The negative slack at the plain 1,250 ps target is the synthesis tool's own
ideal-wire figure before any sizing beyond the clock. The worst groups were the
accumulator loop (-40.1 ps), M2 (-21.3 ps) and the detector's division step
(-15.6 ps). The RTL then moved Booth encoding into P, chose among three
pre-added results for the rounding, folded the sign-extension constant into
row 0 and formed the detector's magnitudes and their sum in one add. With the
synthesis target at 1,100 ps the same RTL times at +117 ps against 1,250 ps
(22,141 cells). Placement (R2, R4) confirmed the margin without the tighter
target.
