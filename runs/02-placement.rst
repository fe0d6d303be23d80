02: first placement of both levels
==================================

Both levels were taken through scan, power grid and timing-driven placement
at commit ``ca2e7b4`` with 8 threads.

.. image:: img/beam_part_place.png
   :width: 300

Floorplan
---------

With the plan's 150 um side strip and 50 um channels the placer spread the
correction and covariance logic on both sides of the macro column, and the
global-route estimate overflowed 7,334 gcells. The channel depths are now
derived from each module's area and the modules are fenced into regions:
``u_correct`` under the correction macro, ``u_covariance`` under
accumulator A, the lanes and the rest in the south. The partition came out
963.36 x 1916.46 um (utilization 54.8% planned with the 1.15 allowance,
49.7% placed before the tree and repair).

The top strip needed 200 um rather than the 98 um that area alone gives,
because a 102 um strip overflowed 5,231 gcells on Metal3. The die is
3948.96 x 2154.6 um (1.83:1, 8.51 mm2).

Results
-------

==============  ========  =========  =========  ===========  ========
Level           Cells     clk_main   clk_half   clk_qtr      Overflow
==============  ========  =========  =========  ===========  ========
``beam_part``   37,785    +0.279     -0.334     n/a          1,837
``lambro_dbf``  11,801    +0.226     -0.815     +2.483       0
==============  ========  =========  =========  ===========  ========

Both misses are within 5% of the clk_half period and both are the
``rst_half_n`` path, not datapath depth. In the partition the port reaches
``u_correct/count[4]`` through two ``buf_1`` fanout buffers and 13 gates::

     2    0.155    0.242    0.269   13.115 ^ rst_half_n (in)
     7    0.140    0.885    0.803   13.918 ^ fanout13981/X (sg13g2_buf_1)
     ...
                                    16.835   data arrival time
                                    16.501   data required time
                                    -0.334   slack (VIOLATED)

At the top the same net fans out to the four partitions through an unsized
buffer tree with slews up to 1.7 ns. Neither level runs timing repair at
placement, so both are left to the repair after the clock tree.

The partition's remaining overflow is on Metal4 (1,727 of 1,837), where
nets from accumulator B and the weight macro run over accumulator A::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           99903         48072           48.12%             0 /  1 / 109
    Metal4          244009         45021           18.45%             0 /  2 / 1727
    Total           803774        224789           27.97%             0 /  4 / 1837

Open: the overflow, the reset paths, and three electrical misses in the
partition (accumulator B outputs at 0.08 pF against 0.06, one repair buffer
with a fanout of 50, slews up to 0.72 ns at accumulator A's address pins).
Hold was not repaired and clock trees were not built.
