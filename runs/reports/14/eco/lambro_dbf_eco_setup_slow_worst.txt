# Excerpt of build/signoff/lambro_dbf_eco/timing/func/slow_1p08V_125C/setup.rpt, written by scripts/excerpts.sh
Startpoint: rst_half_n$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_main)
Endpoint: ser_coef_write$_SDFF_PN0_
          (rising edge-triggered flip-flop clocked by clk_half)
Path Group: clk_half
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              8.6956    8.6956   clock clk_main (rise edge)
                              0.0000    8.6956   clock source latency
     1  105.7161    0.1011    0.0766    8.7722 ^ clk_main (in)
     1   18.5125    0.0862    0.2435    9.0157 ^ u_clocks/u_mux/u_cell/X (sg13g2_mux2_2)
     2   55.1575    0.0435    0.1452    9.1609 ^ clkbuf_0_u_clocks/root_clock/X (sg13g2_buf_16)
     2   73.6730    0.0482    0.1274    9.2883 ^ clkbuf_1_0__f_u_clocks/root_clock/X (sg13g2_buf_16)
     2   12.1797    0.0940    0.1926    9.4809 ^ u_clocks/u_gate_main/u_cell/GCLK (sg13g2_slgcp_1)
     1    2.2329    0.0340    0.1634    9.6443 ^ clk_main_gated_align_head13627/X (sg13g2_buf_4)
     1    2.0967    0.0520    0.5812   10.2255 ^ clk_main_gated_align_013634/X (sg13g2_dlygate4sd3_1)
     1    1.5128    0.0488    0.5888   10.8143 ^ clk_main_gated_align_113635/X (sg13g2_dlygate4sd3_1)
     1    2.5762    0.0546    0.5930   11.4073 ^ clk_main_gated_align_213636/X (sg13g2_dlygate4sd3_1)
     1    4.7094    0.0658    0.6091   12.0164 ^ clk_main_gated_align_313637/X (sg13g2_dlygate4sd3_1)
     1    3.0164    0.0307    0.1219   12.1383 ^ clk_main_gated_align_413638/X (sg13g2_buf_2)
     1    6.2031    0.0383    0.1088   12.2471 ^ clk_main_gated_align_513639/X (sg13g2_buf_2)
     1    4.8767    0.0349    0.1103   12.3574 ^ clk_main_gated_align_613640/X (sg13g2_buf_2)
     1    3.3171    0.0304    0.1042   12.4616 ^ clk_main_gated_align_713641/X (sg13g2_buf_2)
     1   23.0946    0.0875    0.1499   12.6116 ^ clk_main_gated_align_813642/X (sg13g2_buf_2)
     2   41.5994    0.0391    0.1425   12.7540 ^ clkbuf_0_clk_main_gated/X (sg13g2_buf_16)
     2   55.7168    0.0421    0.1200   12.8740 ^ clkbuf_1_1_0_clk_main_gated/X (sg13g2_buf_16)
     4   22.0627    0.0308    0.1134   12.9874 ^ clkbuf_2_2__f_clk_main_gated/X (sg13g2_buf_16)
                    0.0309    0.0014   12.9888 ^ rst_half_n$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     1    7.5123    0.0774    0.3292   13.3180 ^ rst_half_n$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    4.8350    0.0664    0.6242   13.9422 ^ hold13776/X (sg13g2_dlygate4sd3_1)
     6  200.4682    0.3276    0.3775   14.3197 ^ fanout12981/X (sg13g2_buf_4)
     1   32.5081    0.2277    0.9029   15.2225 ^ hold14334/X (sg13g2_dlygate4sd3_1)
     4  105.0969    0.3411    0.4284   15.6509 ^ fanout12969/X (sg13g2_buf_2)
     8  180.1801    0.2997    0.4982   16.1491 ^ fanout12968/X (sg13g2_buf_4)
     8   91.6633    0.2981    0.4328   16.5819 ^ fanout12967/X (sg13g2_buf_2)
     3   73.3605    0.1829    0.2296   16.8115 v _14651_/Y (sg13g2_inv_4)
     5   56.7471    0.3831    0.3989   17.2104 ^ _14652_/Y (sg13g2_nor2_2)
     3   39.9573    0.2706    0.4017   17.6121 v _15405_/Y (sg13g2_inv_1)
     1   38.4834    0.5977    0.6343   18.2464 ^ _15406_/Y (sg13g2_nor4_2)
     1   34.9629    0.1388    0.3872   18.6336 ^ wire11656/X (sg13g2_buf_2)
     1   37.8646    0.1349    0.2474   18.8810 ^ wire11655/X (sg13g2_buf_2)
     1   31.2491    0.1141    0.2324   19.1134 ^ wire11654/X (sg13g2_buf_2)
     1   25.2885    0.0957    0.2058   19.3192 ^ wire11653/X (sg13g2_buf_2)
     1   38.3584    0.1347    0.2277   19.5468 ^ wire11652/X (sg13g2_buf_2)
     1   39.6822    0.1404    0.2515   19.7983 ^ wire11651/X (sg13g2_buf_2)
                    0.1408    0.0057   19.8040 ^ ser_coef_write$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
                                       19.8040   data arrival time

                             17.3912   17.3912   clock clk_half (rise edge)
                              0.0000   17.3912   clock source latency
     1  105.7161    0.1011    0.0693   17.4605 ^ clk_main (in)
     1   18.5125    0.0838    0.2203   17.6808 ^ u_clocks/u_mux/u_cell/X (sg13g2_mux2_2)
     2   55.1575    0.0435    0.1301   17.8109 ^ clkbuf_0_u_clocks/root_clock/X (sg13g2_buf_16)
     1   29.3815    0.0334    0.1044   17.9153 ^ clkbuf_1_1__f_u_clocks/root_clock/X (sg13g2_buf_16)
     3   18.0564    0.1296    0.1959   18.1112 ^ u_clocks/u_gate_half/u_cell/GCLK (sg13g2_slgcp_1)
     1    7.9348    0.0438    0.1719   18.2831 ^ clk_half_align_head13629/X (sg13g2_buf_4)
     1    6.2716    0.0743    0.5537   18.8368 ^ clk_half_align_013643/X (sg13g2_dlygate4sd3_1)
     1    9.9885    0.0956    0.5900   19.4268 ^ clk_half_align_113644/X (sg13g2_dlygate4sd3_1)
     1   10.2547    0.0513    0.1429   19.5697 ^ clk_half_align_213645/X (sg13g2_buf_2)
     1   21.2916    0.0825    0.1439   19.7136 ^ clk_half_align_313646/X (sg13g2_buf_2)
     2   47.0652    0.0407    0.1275   19.8411 ^ clkbuf_0_clk_half/X (sg13g2_buf_16)
     1   59.5292    0.0430    0.1091   19.9502 ^ clkbuf_1_1_0_clk_half/X (sg13g2_buf_16)
     1   39.5075    0.0370    0.1140   20.0642 ^ clkbuf_1_1_1_clk_half/X (sg13g2_buf_16)
     1   47.1361    0.0392    0.1058   20.1699 ^ clkbuf_1_1_2_clk_half/X (sg13g2_buf_16)
     1   67.6381    0.0458    0.1121   20.2820 ^ clkbuf_1_1_3_clk_half/X (sg13g2_buf_16)
     1   25.8489    0.0324    0.1099   20.3919 ^ clkbuf_1_1_4_clk_half/X (sg13g2_buf_16)
     2   46.7740    0.0390    0.1010   20.4930 ^ clkbuf_1_1_5_clk_half/X (sg13g2_buf_16)
     2   39.8223    0.0368    0.1035   20.5965 ^ clkbuf_2_2_0_clk_half/X (sg13g2_buf_16)
     1   58.0912    0.0428    0.1063   20.7028 ^ clkbuf_3_4_0_clk_half/X (sg13g2_buf_16)
     1   49.3754    0.0402    0.1132   20.8159 ^ clkbuf_3_4_1_clk_half/X (sg13g2_buf_16)
     1   26.1024    0.0322    0.1030   20.9189 ^ clkbuf_3_4_2_clk_half/X (sg13g2_buf_16)
     2   45.6865    0.0386    0.1008   21.0197 ^ clkbuf_3_4_3_clk_half/X (sg13g2_buf_16)
     5  199.2919    0.0942    0.1252   21.1449 ^ clkbuf_4_8_0_clk_half/X (sg13g2_buf_16)
     1    7.8701    0.0299    0.1832   21.3281 ^ clkbuf_leaf_39_clk_half/X (sg13g2_buf_16)
                    0.0299    0.0004   21.3286 ^ ser_coef_write$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                             -0.5220   20.8066   clock uncertainty
                              0.0456   20.8522   clock reconvergence pessimism
                             -0.3577   20.4945   library setup time
                                       20.4945   data required time
-------------------------------------------------------------------------------------
                                       20.4945   data required time
                                      -19.8040   data arrival time
-------------------------------------------------------------------------------------
                                        0.6905   slack (MET)
