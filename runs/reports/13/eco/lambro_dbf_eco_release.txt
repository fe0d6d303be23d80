# Excerpt of the ECO's release run's printed output (make release-eco), written for the run record
PASS  lock         1 of 1 items passed, 0 s
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  design       14 of 14 items passed, 1 s
PASS  size         2 of 2 items passed, 2 s
PASS  structure    6 of 6 items passed, 10 s
PASS  bench        16 of 16 items passed, 13 s
PASS  antenna      1 of 1 items passed, 114 s
PASS  crossings    2 of 2 items passed, 119 s
PASS  equiv        6 of 6 items passed, 126 s
PASS  placement    3 of 3 items passed, 128 s
PASS  grid         7 of 7 items passed, 134 s
PASS  parasitics   3 of 3 items passed, 134 s
PASS  slack        30 of 30 items passed, 136 s
PASS  corners      12 of 12 items passed, 136 s
PASS  electrical   19 of 19 items passed, 136 s
PASS  frozen       7 of 7 items passed, 149 s
PASS  coverage     3 of 3 items passed, 152 s
PASS  macros       7 of 7 items passed, 239 s
PASS  clocks       16 of 16 items passed, 256 s
PASS  constrained  19 of 19 items passed, 257 s
PASS  exceptions   3 of 3 items passed, 260 s
PASS  sdc          21 of 21 items passed, 263 s
PASS  power        3 of 3 items passed, 279 s
PASS  routing      6 of 6 items passed, 374 s
PASS  gatesim      24 of 24 items passed, 519 s
PASS  ir           2 of 2 items passed, 571 s
PASS  rtl          6 of 6 items passed, 604 s
PASS  lvs          10 of 10 items passed, 677 s
PASS  mutants      2 of 2 items passed, 702 s
PASS  drc          3 of 3 items passed, 704 s
PASS  levels       1 of 1 items passed, 0 s
PASS  goals        5 of 5 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       15 of 15 items passed, 0 s
SIGNOFF PASS lambro_dbf_eco: 32 passed; not applicable: rebuilt, faults
