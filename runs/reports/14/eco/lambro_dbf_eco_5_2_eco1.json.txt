# Excerpt of build/eco/lambro_dbf/reports/5_2_eco1/summary.json, copied for the run record
{
  "registers_added": [
    "u_deframer/abandon_count[0]$_SDFF_PN0_",
    "u_deframer/abandon_count[1]$_SDFF_PN0_",
    "u_deframer/abandon_count[2]$_SDFF_PN0_",
    "u_deframer/abandon_count[3]$_SDFF_PN0_",
    "u_deframer/snapshot0[49]$_DFF_P_",
    "u_deframer/snapshot0[50]$_DFF_P_",
    "u_deframer/snapshot0[51]$_DFF_P_",
    "u_deframer/snapshot0[52]$_DFF_P_",
    "u_deframer/snapshot1[49]$_DFF_P_",
    "u_deframer/snapshot1[50]$_DFF_P_",
    "u_deframer/snapshot1[51]$_DFF_P_",
    "u_deframer/snapshot1[52]$_DFF_P_"
  ],
  "registers_changed": [
    "out_data[20]$_DFF_P_",
    "out_data[21]$_DFF_P_",
    "out_data[22]$_DFF_P_",
    "out_data[23]$_DFF_P_"
  ],
  "gates_added": 106,
  "diodes_added": 1,
  "cells_added": 119,
  "cells_removed": 14,
  "nets_rerouted": 161,
  "router_markers": 0,
  "antenna_nets": 0,
  "antenna_rounds": 0,
  "clock_hooks": [
    {
      "register": "u_deframer/abandon_count[0]$_SDFF_PN0_",
      "clock_net": "clknet_leaf_14_clk_qtr",
      "clock_peer": "u_deframer/snap_read_ptr[0]$_SDFF_PN0_",
      "enable_net": "net13564"
    },
    {
      "register": "u_deframer/abandon_count[1]$_SDFF_PN0_",
      "clock_net": "clknet_leaf_14_clk_qtr",
      "clock_peer": "u_deframer/snap_read_ptr[0]$_SDFF_PN0_",
      "enable_net": "net13564"
    },
    {
      "register": "u_deframer/abandon_count[2]$_SDFF_PN0_",
      "clock_net": "clknet_leaf_27_clk_qtr",
      "clock_peer": "out_data[8]$_DFF_P_",
      "enable_net": "net13564"
    },
    {
      "register": "u_deframer/abandon_count[3]$_SDFF_PN0_",
      "clock_net": "clknet_leaf_27_clk_qtr",
      "clock_peer": "out_data[8]$_DFF_P_",
      "enable_net": "net13551"
    },
    {
      "register": "u_deframer/snapshot0[49]$_DFF_P_",
      "clock_net": "clknet_3_0__leaf_u_deframer\\/snap_clock0",
      "clock_peer": "u_deframer/snapshot0[13]$_DFF_P_",
      "enable_net": "net13553"
    },
    {
      "register": "u_deframer/snapshot0[50]$_DFF_P_",
      "clock_net": "clknet_3_1__leaf_u_deframer\\/snap_clock0",
      "clock_peer": "u_deframer/snapshot0[16]$_DFF_P_",
      "enable_net": "net13553"
    },
    {
      "register": "u_deframer/snapshot0[51]$_DFF_P_",
      "clock_net": "clknet_3_1__leaf_u_deframer\\/snap_clock0",
      "clock_peer": "u_deframer/snapshot0[16]$_DFF_P_",
      "enable_net": "net13553"
    },
    {
      "register": "u_deframer/snapshot0[52]$_DFF_P_",
      "clock_net": "clknet_3_3__leaf_u_deframer\\/snap_clock0",
      "clock_peer": "u_deframer/snapshot0[19]$_DFF_P_",
      "enable_net": "net13553"
    },
    {
      "register": "u_deframer/snapshot1[49]$_DFF_P_",
      "clock_net": "clknet_3_0_0_u_deframer\\/snap_clock1",
      "clock_peer": "u_deframer/snapshot1[13]$_DFF_P_",
      "enable_net": "net13551"
    },
    {
      "register": "u_deframer/snapshot1[50]$_DFF_P_",
      "clock_net": "clknet_3_1_0_u_deframer\\/snap_clock1",
      "clock_peer": "u_deframer/snapshot1[23]$_DFF_P_",
      "enable_net": "net13554"
    },
    {
      "register": "u_deframer/snapshot1[51]$_DFF_P_",
      "clock_net": "clknet_3_1_0_u_deframer\\/snap_clock1",
      "clock_peer": "u_deframer/snapshot1[23]$_DFF_P_",
      "enable_net": "net13554"
    },
    {
      "register": "u_deframer/snapshot1[52]$_DFF_P_",
      "clock_net": "clknet_3_3_0_u_deframer\\/snap_clock1",
      "clock_peer": "u_deframer/snapshot1[19]$_DFF_P_",
      "enable_net": "net13554"
    }
  ],
  "scan": [
    {
      "chain": 2,
      "domain": "clk_qtr",
      "after": "pulse_first$_DFFE_PP_",
      "before": "u_deframer/dwell_pulses[3]$_SDFFE_PP0P_",
      "registers": [
        "u_deframer/abandon_count[0]$_SDFF_PN0_",
        "u_deframer/abandon_count[3]$_SDFF_PN0_",
        "u_deframer/abandon_count[1]$_SDFF_PN0_",
        "u_deframer/abandon_count[2]$_SDFF_PN0_",
        "u_deframer/snapshot1[49]$_DFF_P_",
        "u_deframer/snapshot0[49]$_DFF_P_",
        "u_deframer/snapshot1[52]$_DFF_P_",
        "u_deframer/snapshot1[50]$_DFF_P_",
        "u_deframer/snapshot1[51]$_DFF_P_",
        "u_deframer/snapshot0[50]$_DFF_P_",
        "u_deframer/snapshot0[52]$_DFF_P_",
        "u_deframer/snapshot0[51]$_DFF_P_"
      ],
      "length": 393
    }
  ]
}