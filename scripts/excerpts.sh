#!/bin/bash
# Short excerpts of a level's reports for a run record, each file headed by
# its source:  scripts/excerpts.sh RUN LEVEL [SIGNOFF_LOG]
# RUN names the folder runs/reports/RUN; SIGNOFF_LOG is the printed output
# of that level's signoff run, if one was kept.
set -euo pipefail
run=$1 level=$2 log=${3:-}
out=runs/reports/$run
mkdir -p "$out"
head_line() { echo "# Excerpt of $1, written by scripts/excerpts.sh"; }
first_path() {  # the first path of an OpenSTA report, up to its slack line
    awk '/^Startpoint/{n++} n==1{print} n==1 && /slack \(/{exit}' "$1"
}
timing=build/signoff/$level/timing/func
for pair in setup:slow_1p08V_125C hold:fast_1p32V_m40C; do
    check=${pair%%:*} corner=${pair#*:}
    src=$timing/$corner/$check.rpt
    [ -f "$src" ] || { echo "missing $src" >&2; exit 1; }
    { head_line "$src"; first_path "$src"; } > "$out/${level}_${check}_${corner%%_*}_worst.txt"
done
for corner in slow fast; do
    src=build/checks/flat/$level/func.$corner/clocks.txt
    if [ -f "$src" ]; then { head_line "$src"; cat "$src"; } > "$out/${level}_clocks_$corner.txt"; fi
done
if [ -n "$log" ]; then
    { head_line "the signoff run's printed output"
      grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)|^        fail' "$log" | cut -c1-400 | sed 's/ \[open: .*\]$//'; } > "$out/${level}_signoff.txt"
fi
for stage in 5_3_eco 5_3_shift 6_final; do
    src=build/$level/reports/$stage
    [ -d "$src" ] || continue
    if [ "$stage" = 6_final ]; then
        { head_line "$src/slack.txt"; cat "$src/slack.txt"; } > "$out/${level}_${stage}_slack.txt"
    else
        { head_line "$src/summary.json"; cat "$src/summary.json"; } > "$out/${level}_${stage}.json.txt"
    fi
done
