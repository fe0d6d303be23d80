# Excerpt of build/eco/lambro_dbf/reports/6_final/slack.txt, copied for the run record
corner check  clock         wns_ns     tns_ns   ends
slow   setup  clk_half       0.225      0.000   2877
slow   setup  clk_main       0.877      0.000    435
slow   setup  clk_qtr        1.454      0.000    856
slow   hold   clk_half       0.223      0.000   2877
slow   hold   clk_main       0.122      0.000    435
slow   hold   clk_qtr        0.312      0.000    856
fast   setup  clk_half       5.239      0.000   2877
fast   setup  clk_main       3.273      0.000    435
fast   setup  clk_qtr        5.377      0.000    856
fast   hold   clk_half       0.068      0.000   2877
fast   hold   clk_main       0.144      0.000    435
fast   hold   clk_qtr        0.084      0.000    856
