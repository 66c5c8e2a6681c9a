#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL, and non-zero on FAIL and ERROR
step cases make --no-print-directory cases-check
step partition-function signoff run signoff/camogli_cmb.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/cmb_function
step top-function signoff run signoff/camogli_eq.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/eq_function
step eco-sources make --no-print-directory eco-sources
step eco-function signoff run signoff/camogli_eq_eco.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/eco_function
step flow make --no-print-directory ci-flow NUM_CORES=8
step upf make --no-print-directory upf-check CMB_VIEW_VARIANT=base
step upf-bad-input make --no-print-directory upf-check-bad CMB_VIEW_VARIANT=base
step reset-xprop make --no-print-directory xprop
step release-compare make --no-print-directory compare-release
step eco-compare make --no-print-directory compare-eco
step eco-compare-bad-input make --no-print-directory compare-eco-bad
step cut-bad-input make --no-print-directory compare-cut-bad
step floorplan-bad-input make --no-print-directory check-floorplan-bad
step taps-bad-input make --no-print-directory check-taps-bad
step early make --no-print-directory signoff-early

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
