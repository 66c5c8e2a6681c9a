#!/bin/bash
# make eco-checks: the project's checks and their failing cases, each a make target run with the
# settings given after the log folder, e.g.
#   bash scripts/eco_checks.sh build/eco_checks ECO_VARIANT=counter_clear EQ_SIGNOFF=... EQ_DESIGN=...
set -u
cd "$(dirname "$0")/.."
[ $# -ge 2 ] || { echo "usage: eco_checks.sh LOG_FOLDER SETTING..."; exit 2; }
logs=$1
shift
settings=("$@")
rm -rf "$logs" && mkdir -p "$logs" || { echo "ECO CHECKS FAIL: cannot create $logs"; exit 1; }
echo "settings: ${settings[*]}"

# a check that fails is counted and the others still run
passed=0
failures=()
check() {
  local target=$1
  local start=$SECONDS
  if make --no-print-directory "$target" "${settings[@]}" > "$logs/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "$target: pass ($((SECONDS - start)) s)"
    return 0
  fi
  failures+=("$target")
  echo "$target: FAIL ($((SECONDS - start)) s), log $logs/$target.log"
  tail -n 15 "$logs/$target.log" | sed 's/^/  /'
  return 1
}

# The strict antenna deck and the power windows take half an hour or more each, so they run beside
# the others, 4 threads each
check antenna-strict > "$logs/antenna-strict.summary" &
antenna=$!
check power-windows > "$logs/power-windows.summary" &
power=$!

# the model check and handoff-bad read what handoff writes
check handoff
for target in upf-check upf-check-bad xprop seq-sim seq-sim-bad scan-flush flat-timing flat-timing-bad handoff-bad \
  model-check model-check-bad antenna-strict-bad topmetal2-check topmetal2-check-bad gate-report gate-report-bad; do
  check $target
done

# the background checks report through their summaries and exit status
for target in antenna-strict power-windows; do
  [ $target = antenna-strict ] && job=$antenna || job=$power
  if wait $job; then
    passed=$((passed + 1))
  else
    failures+=("$target")
  fi
  cat "$logs/$target.summary"
done
check power-windows-bad

total=$((passed + ${#failures[@]}))
if [ ${#failures[@]} -gt 0 ]; then
  echo "ECO CHECKS FAIL: ${#failures[@]} of $total failed: ${failures[*]}"
  exit 1
fi
echo "ECO CHECKS PASS: $total of $total"
