# Excerpt of build/signoff-release/lambro_dbf_eco.printed.log (make release-eco): each check's verdict line
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  lock         1 of 1 items passed, 0 s
PASS  size         2 of 2 items passed, 2 s
PASS  placement    3 of 3 items passed, 12 s
PASS  structure    6 of 6 items passed, 16 s
PASS  bench        16 of 16 items passed, 16 s
PASS  design       14 of 14 items passed, 17 s
PASS  grid         7 of 7 items passed, 19 s
PASS  antenna      1 of 1 items passed, 62 s
PASS  crossings    2 of 2 items passed, 104 s
PASS  parasitics   3 of 3 items passed, 106 s
PASS  electrical   19 of 19 items passed, 107 s
PASS  corners      12 of 12 items passed, 109 s
PASS  slack        30 of 30 items passed, 109 s
PASS  equiv        6 of 6 items passed, 113 s
PASS  macros       7 of 7 items passed, 119 s
PASS  coverage     3 of 3 items passed, 122 s
PASS  clocks       16 of 16 items passed, 130 s
PASS  frozen       7 of 7 items passed, 130 s
PASS  constrained  19 of 19 items passed, 130 s
PASS  exceptions   3 of 3 items passed, 130 s
PASS  sdc          21 of 21 items passed, 131 s
PASS  power        3 of 3 items passed, 224 s
PASS  gatesim      24 of 24 items passed, 330 s
PASS  ir           2 of 2 items passed, 409 s
PASS  routing      6 of 6 items passed, 413 s
PASS  rtl          6 of 6 items passed, 447 s
PASS  lvs          10 of 10 items passed, 475 s
PASS  drc          3 of 3 items passed, 489 s
PASS  mutants      2 of 2 items passed, 497 s
PASS  levels       1 of 1 items passed, 0 s
PASS  goals        5 of 5 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       15 of 15 items passed, 0 s
SIGNOFF PASS lambro_dbf_eco: 32 passed; not applicable: rebuilt, faults
