#!/usr/bin/env bash
set -uo pipefail

models=${COLUMN_DIR:?}
cases=${COLUMN_CASES:-$models}
out=${COLUMN_OUT:-$models}
budget=${COLUMN_BUDGET:-512}
mkdir -p "$out"

failed=0
for peaks in "$@"; do
  log=$out/peaks_$peaks.log
  rm -f "$log"
  "$models/peaks_$peaks/obj/column_sim" +test=column_budget +cases="$cases/peaks_$peaks" +budget="$budget" \
    >"$log" 2>&1
  status=$?

  # the bench judges the figure, so a run passes only with its own pass line and exactly one figure
  figures=$(grep -c '^FIGURE column_cycles ' "$log")
  cycles=$(sed -n 's/^FIGURE column_cycles \([0-9][0-9]*\)$/\1/p' "$log")
  if [ "$status" -eq 0 ] && [ "$figures" -eq 1 ] && [ -n "$cycles" ] && grep -q '^BENCH PASS$' "$log"; then
    echo "column budget: PEAKS $peaks, $cycles core cycles, budget $budget, pass"
  else
    figure="$cycles core cycles"
    [ -n "$cycles" ] || figure="no figure"
    echo "column budget: PEAKS $peaks, $figure, budget $budget, FAIL (exit $status)"
    grep -m 3 -E '^(ERROR|%Error)' "$log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ] && [ "$#" -gt 0 ]; then
  echo "COLUMN BUDGET PASS"
else
  echo "COLUMN BUDGET FAIL at $failed of $# PEAKS values"
  exit 1
fi
