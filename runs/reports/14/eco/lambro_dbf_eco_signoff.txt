# Excerpt of the signoff run's printed output, written by scripts/excerpts.sh
PASS  lock         1 of 1 items passed, 0 s
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  design       14 of 14 items passed, 1 s
PASS  size         2 of 2 items passed, 1 s
PASS  structure    6 of 6 items passed, 8 s
PASS  bench        16 of 16 items passed, 85 s
PASS  antenna      1 of 1 items passed, 85 s
PASS  placement    3 of 3 items passed, 92 s
PASS  crossings    2 of 2 items passed, 94 s
PASS  grid         7 of 7 items passed, 96 s
PASS  equiv        6 of 6 items passed, 100 s
PASS  parasitics   3 of 3 items passed, 112 s
PASS  electrical   19 of 19 items passed, 114 s
PASS  corners      12 of 12 items passed, 114 s
PASS  slack        30 of 30 items passed, 114 s
PASS  macros       7 of 7 items passed, 117 s
PASS  frozen       7 of 7 items passed, 117 s
PASS  clocks       16 of 16 items passed, 196 s
PASS  constrained  19 of 19 items passed, 196 s
PASS  exceptions   3 of 3 items passed, 199 s
PASS  sdc          21 of 21 items passed, 201 s
PASS  coverage     3 of 3 items passed, 201 s
PASS  gatesim      24 of 24 items passed, 361 s
PASS  power        3 of 3 items passed, 402 s
PASS  routing      6 of 6 items passed, 406 s
PASS  rtl          6 of 6 items passed, 423 s
PASS  ir           2 of 2 items passed, 423 s
PASS  lvs          10 of 10 items passed, 467 s
PASS  mutants      2 of 2 items passed, 492 s
PASS  drc          3 of 3 items passed, 1059 s
PASS  levels       1 of 1 items passed, 0 s
PASS  goals        5 of 5 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
N/A   record       13 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS lambro_dbf_eco: 31 passed; not applicable: rebuilt, faults, record
