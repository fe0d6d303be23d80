01: first synthesis and the lane count
======================================

The first synthesis of the complete partition RTL at LANES = 2 gave 78,863
cells, of which 40,684 were buffers that ABC's delay script had inserted
(``buf_1`` alone 27,599). Counting the logic without them, and synthesizing
each module apart with a generic mapping, gave the split below.

=====================  =============  =============
Module                 LANES = 2      LANES = 1
=====================  =============  =============
``bp_lane`` (each)     5,107          5,107
``bp_averager``        4,989          2,526
``bp_correct``         9,694          9,681
``bp_covariance``      9,345          8,567
control and weights    548            552
Total                  34,727         26,400
Area (um2)             510,000        382,000
=====================  =============  =============

The estimate was 18,000 cells per partition. The lanes are small, and most
of the partition is the correction unit (its multiplier and the 16-entry
write queue) and the covariance unit (its multipliers and the record
buffer), which are nearly the same size for two beams or four. One lane
comes nearest 18,000. It also fits the outline: at 56% with the 150 um side
strip the LANES = 2 partition needed a core 2,207 um tall (die about 1.6:1),
where LANES = 1 gives about 1,900 um (die 1.83:1).

We set LANES = 1, eight beams per chip. The flow then removes ABC's buffers
and maps adders with the Kogge-Stone map, which gave 33,590 cells with 1,938
buffers for the partition and 9,918 with 974 for the top (run 02).

Not run: a synthesis at LANES = 3, which needs larger macros.
