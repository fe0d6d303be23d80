# Excerpt of build/eco/lambro_dbf/reports/5_3_eco/summary.json, copied for the run record
{
  "mode": "func",
  "round_0": {
    "setup/slow/clk_half": [
      0.512,
      0.0
    ],
    "setup/slow/clk_main": [
      1.161,
      0.0
    ],
    "setup/slow/clk_qtr": [
      0.839,
      0.0
    ],
    "hold/slow/clk_half": [
      0.223,
      0.0
    ],
    "hold/slow/clk_main": [
      0.122,
      0.0
    ],
    "hold/slow/clk_qtr": [
      0.178,
      0.0
    ],
    "setup/fast/clk_half": [
      5.342,
      0.0
    ],
    "setup/fast/clk_main": [
      3.149,
      0.0
    ],
    "setup/fast/clk_qtr": [
      5.134,
      0.0
    ],
    "hold/fast/clk_half": [
      0.035,
      0.0
    ],
    "hold/fast/clk_main": [
      0.143,
      0.0
    ],
    "hold/fast/clk_qtr": [
      -0.034,
      -0.171
    ],
    "electrical": 0
  },
  "round_1": {
    "mended_pins": 0,
    "input_diodes": 1,
    "changed_cells": 42,
    "rerouted_nets": 75,
    "router_markers": 0,
    "antenna_nets": 0,
    "setup/slow/clk_half": [
      0.225,
      0.0
    ],
    "setup/slow/clk_main": [
      0.877,
      0.0
    ],
    "setup/slow/clk_qtr": [
      0.839,
      0.0
    ],
    "hold/slow/clk_half": [
      0.223,
      0.0
    ],
    "hold/slow/clk_main": [
      0.122,
      0.0
    ],
    "hold/slow/clk_qtr": [
      0.312,
      0.0
    ],
    "setup/fast/clk_half": [
      5.239,
      0.0
    ],
    "setup/fast/clk_main": [
      3.273,
      0.0
    ],
    "setup/fast/clk_qtr": [
      5.135,
      0.0
    ],
    "hold/fast/clk_half": [
      0.068,
      0.0
    ],
    "hold/fast/clk_main": [
      0.143,
      0.0
    ],
    "hold/fast/clk_qtr": [
      0.084,
      0.0
    ],
    "electrical": 0
  }
}