# Excerpt of build/signoff/lambro_dbf_eco/timing/func/fast_1p32V_m40C/hold.rpt, written by scripts/excerpts.sh
Startpoint: u_equalizer/stream_1[1]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_half)
Endpoint: u_equalizer/coef_table[276]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_half)
Path Group: clk_half
Path Type: min

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk_half (rise edge)
                              0.0000    0.0000   clock source latency
     1   84.0134    0.0340    0.0272    0.0272 ^ clk_main (in)
     1   20.4206    0.0386    0.0881    0.1153 ^ u_clocks/u_mux/u_cell/X (sg13g2_mux2_2)
     2   55.0880    0.0192    0.0533    0.1686 ^ clkbuf_0_u_clocks/root_clock/X (sg13g2_buf_16)
     1   24.9425    0.0141    0.0465    0.2152 ^ clkbuf_1_1__f_u_clocks/root_clock/X (sg13g2_buf_16)
     3   17.9743    0.0540    0.0846    0.2997 ^ u_clocks/u_gate_half/u_cell/GCLK (sg13g2_slgcp_1)
     1    6.7266    0.0186    0.0669    0.3666 ^ clk_half_align_head13629/X (sg13g2_buf_4)
     1    5.4198    0.0280    0.2382    0.6048 ^ clk_half_align_013643/X (sg13g2_dlygate4sd3_1)
     1    8.7383    0.0359    0.2488    0.8536 ^ clk_half_align_113644/X (sg13g2_dlygate4sd3_1)
     1    8.9475    0.0205    0.0525    0.9061 ^ clk_half_align_213645/X (sg13g2_buf_2)
     1   22.6041    0.0368    0.0597    0.9659 ^ clk_half_align_313646/X (sg13g2_buf_2)
     2   48.7299    0.0183    0.0523    1.0182 ^ clkbuf_0_clk_half/X (sg13g2_buf_16)
     1   52.6480    0.0172    0.0476    1.0658 ^ clkbuf_1_1_0_clk_half/X (sg13g2_buf_16)
     1   36.9166    0.0159    0.0526    1.1184 ^ clkbuf_1_1_1_clk_half/X (sg13g2_buf_16)
     1   42.9105    0.0164    0.0471    1.1654 ^ clkbuf_1_1_2_clk_half/X (sg13g2_buf_16)
     1   59.0192    0.0183    0.0488    1.2142 ^ clkbuf_1_1_3_clk_half/X (sg13g2_buf_16)
     1   26.1849    0.0144    0.0500    1.2642 ^ clkbuf_1_1_4_clk_half/X (sg13g2_buf_16)
     2   48.5010    0.0172    0.0449    1.3091 ^ clkbuf_1_1_5_clk_half/X (sg13g2_buf_16)
     2   43.0390    0.0165    0.0463    1.3554 ^ clkbuf_2_2_0_clk_half/X (sg13g2_buf_16)
     1   46.0717    0.0167    0.0461    1.4015 ^ clkbuf_3_5_0_clk_half/X (sg13g2_buf_16)
     1   44.9411    0.0166    0.0483    1.4498 ^ clkbuf_3_5_1_clk_half/X (sg13g2_buf_16)
     1   20.0729    0.0134    0.0479    1.4976 ^ clkbuf_3_5_2_clk_half/X (sg13g2_buf_16)
     2   41.8301    0.0162    0.0433    1.5410 ^ clkbuf_3_5_3_clk_half/X (sg13g2_buf_16)
     5  228.1559    0.0265    0.0483    1.5893 ^ clkbuf_4_10_0_clk_half/X (sg13g2_buf_16)
     8   57.2474    0.0225    0.1190    1.7083 ^ clkbuf_leaf_36_clk_half/X (sg13g2_buf_16)
                    0.0227    0.0026    1.7109 ^ u_equalizer/stream_1[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     2    8.1051    0.0293    0.1318    1.8428 v u_equalizer/stream_1[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                    0.0293    0.0002    1.8430 v u_equalizer/coef_table[276]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                        1.8430   data arrival time

                              0.0000    0.0000   clock clk_half (rise edge)
                              0.0000    0.0000   clock source latency
     1   84.0134    0.0340    0.0301    0.0301 ^ clk_main (in)
     1   20.4206    0.0417    0.0974    0.1275 ^ u_clocks/u_mux/u_cell/X (sg13g2_mux2_2)
     2   55.0880    0.0193    0.0602    0.1876 ^ clkbuf_0_u_clocks/root_clock/X (sg13g2_buf_16)
     1   24.9425    0.0141    0.0515    0.2391 ^ clkbuf_1_1__f_u_clocks/root_clock/X (sg13g2_buf_16)
     3   17.9743    0.0540    0.0935    0.3326 ^ u_clocks/u_gate_half/u_cell/GCLK (sg13g2_slgcp_1)
     1    3.6310    0.0168    0.0722    0.4047 ^ clk_half_gates_align_head13630/X (sg13g2_buf_4)
     1    6.9364    0.0317    0.2656    0.6703 ^ clk_half_gates_align_013647/X (sg13g2_dlygate4sd3_1)
     1    5.3847    0.0279    0.2691    0.9393 ^ clk_half_gates_align_113648/X (sg13g2_dlygate4sd3_1)
     1    5.4266    0.0283    0.2673    1.2067 ^ clk_half_gates_align_213649/X (sg13g2_dlygate4sd3_1)
     1    7.1953    0.0182    0.0531    1.2598 ^ clk_half_gates_align_313650/X (sg13g2_buf_2)
     1    3.9348    0.0140    0.0462    1.3060 ^ clk_half_gates_align_413651/X (sg13g2_buf_2)
     1   21.2995    0.0350    0.0613    1.3673 ^ clk_half_gates_align_513652/X (sg13g2_buf_2)
     1   37.0273    0.0164    0.0552    1.4225 ^ clk_half_gates_start/X (sg13g2_buf_16)
     4   93.8649    0.0240    0.0603    1.4828 ^ clk_half_gates_1/X (sg13g2_buf_16)
     8   70.7717    0.0208    0.0579    1.5407 ^ clk_half_gates_fan_2/X (sg13g2_buf_16)
     1   21.7858    0.0640    0.1031    1.6438 ^ u_equalizer/g_coef[20].u_gate/u_cell/GCLK (sg13g2_slgcp_1)
     2   51.3433    0.0199    0.0682    1.7120 ^ clkbuf_0_u_equalizer/g_coef[20].coef_clock/X (sg13g2_buf_16)
     2   57.5130    0.0182    0.0524    1.7644 ^ clkbuf_1_1_0_u_equalizer/g_coef[20].coef_clock/X (sg13g2_buf_16)
     6   69.1234    0.0204    0.0598    1.8242 ^ clkbuf_2_3__f_u_equalizer/g_coef[20].coef_clock/X (sg13g2_buf_16)
                    0.0220    0.0051    1.8293 ^ u_equalizer/coef_table[276]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    1.8793   clock uncertainty
                             -0.0328    1.8464   clock reconvergence pessimism
                             -0.0944    1.7520   library hold time
                                        1.7520   data required time
-------------------------------------------------------------------------------------
                                        1.7520   data required time
                                       -1.8430   data arrival time
-------------------------------------------------------------------------------------
                                        0.0910   slack (MET)
