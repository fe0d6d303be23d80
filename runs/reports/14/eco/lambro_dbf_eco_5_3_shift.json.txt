# Excerpt of build/eco/lambro_dbf/reports/5_3_shift/summary.json, copied for the run record
{
  "mode": "shift",
  "round_0": {
    "setup/slow/scan_clk": [
      24.457,
      0.0
    ],
    "hold/slow/scan_clk": [
      0.223,
      0.0
    ],
    "setup/fast/scan_clk": [
      29.789,
      0.0
    ],
    "hold/fast/scan_clk": [
      0.084,
      0.0
    ],
    "electrical": 0
  }
}