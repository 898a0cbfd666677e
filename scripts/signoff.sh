#!/usr/bin/env bash
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
log_dir=build/make-signoff
rm -rf "$log_dir"
mkdir -p "$log_dir"

start=$SECONDS
summary=()
failed=0

minutes() {
  printf '%d h %02d min' $(($1 / 3600)) $(($1 % 3600 / 60))
}

run() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "=== $name: $*"
  "$@" 2>&1 | tee "$log_dir/$name.log"
  status=${PIPESTATUS[0]}
  echo "=== $name: exit $status after $(minutes $((SECONDS - begin)))"
}

own() {
  local name=$1
  shift
  run "$name" "$@"
  if [ "$status" -eq 0 ]; then
    summary+=("PASS $name")
  else
    summary+=("FAIL $name")
    failed=$((failed + 1))
  fi
}

# A run limited by --only is at best PARTIAL, so it is given PARTIAL as its passing verdict, and passes
# only when that verdict names nothing failed or open.
judge() {
  local name=$1
  local passing=$2
  shift 2
  run "$name" "$@"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log_dir/$name.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    summary+=("FAIL $name: no verdict, exit $status")
    failed=$((failed + 1))
    return
  fi
  summary+=("$verdict")
  if [ "$status" -ne 0 ] || [[ "$verdict" != "$passing"* ]] || [[ "$verdict" == *"failed:"* ]] \
      || [[ "$verdict" == *"open:"* ]]; then
    failed=$((failed + 1))
  fi
}

own gds make gds
own timing make timing
judge signoff-clownfish "SIGNOFF PASS" signoff run signoff/clownfish.toml -j 10 --record --out build/signoff/clownfish
judge signoff-clownfish-shift "SIGNOFF PARTIAL" signoff run signoff/clownfish_shift.toml --only power,ir -j 3 --out build/signoff/clownfish_shift
own shift-sim make shift-sim SHIFT_ODB="$flow_dir/final.odb"
own stagger make stagger
own clock-groups make clock-groups
own port-budgets make port-budgets
own scan-in-cells make scan-in-cells
own clock-groups-fault make clock-groups-fault
own four-state make four-state
own column-budget make column-budget
own check-floorplan make check-floorplan
own check-routing-layers make check-routing-layers
own check-wide-space make check-wide-space

echo
printf '%s\n' "${summary[@]}"
echo "make signoff: $failed of ${#summary[@]} parts failed, $(minutes $((SECONDS - start))) in all"
[ "$failed" -eq 0 ]
