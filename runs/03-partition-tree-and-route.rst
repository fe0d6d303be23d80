03: partition clock tree and first global routes
================================================

The partition was taken from placement through the clock tree, setup and
hold repair at both corners, and global routing. This run used the flow
stages for the tree and routing as they stood in the working tree after
commit ``26d93c9``; those stages and the floorplan change below have not
landed, because the routing is not clean yet.

Clock tree
----------

Latency from the partition clock pins to the registers, after the tree and
repair (``5_1_cts/summary.json``):

==========  ======  =========  =========  ========
Clock       Corner  Min (ns)   Max (ns)   Skew (ns)
==========  ======  =========  =========  ========
clk_main    slow    1.654      1.792      0.138
clk_half    slow    1.525      1.841      0.316
clk_main    fast    0.761      0.831      0.070
clk_half    fast    0.798      1.023      0.225
==========  ======  =========  =========  ========

Both are inside the partition's share of the budgets (0.65 ns of skew, 5.1
ns of insertion for the block). Hold repair added 678 buffers, 11,072 um2 or
2.0% of the cell area.

========  ======  ==========  ==========
Corner    Check   clk_main    clk_half
========  ======  ==========  ==========
slow      setup   -0.133      +0.114
slow      hold    +0.141      +0.120
fast      setup   +2.554      +2.399
fast      hold    +0.043      +0.040
========  ======  ==========  ==========

Routing
-------

Global routing overflowed 1,873 gcells on the floorplan of run 02. The
overflow sits where vertical tracks have no capacity: over the macros, whose
obstructions cover Metal1 to Metal4, and at their pin edges. Every signal
between the logic fenced under one macro and the pins of the macro above it
must turn east into the side strip, run north there, and turn back west in
the channel, so the strip and the narrowest channel (53 um, between the two
accumulators) carry most of the vertical and horizontal traffic.

Widening the side strip from 150 to 190 um and the narrowest channel to 113
um brought the overflow down to 1,050, nearly all on Metal4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          108205         50803           46.95%             0 /  1 / 74
    Metal4          265526         48815           18.38%             0 /  1 / 975
    Total           879586        246441           28.02%             0 /  3 / 1050

It also lowers the planned utilization to 49.7% (die 1003.2 x 1942.92 um),
below the 54 to 58% that the routed partition must reach. We stopped here:
detailed routing was not started with overflow left.

Next
----

The traffic that crosses the macro column is the accumulator data (64 bits
in and out of each 1024-word macro) and the configuration and gate data
that rise past the weight macro to the correction unit. Moving the
correction and covariance registers that face each macro into that macro's
own channel, and keeping the side strip for the few control nets, should
remove most vertical crossings without widening the partition further.
