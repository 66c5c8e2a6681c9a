#!/bin/bash
# make signoff: the RTL against release 1.1's, both levels from RTL to GDS through two rounds of the
# ECO stage, the whole sign-off run of each level (recorded in runs/signoff.csv), the hand-off views
# and the project's own checks; then release 1.2's functional ECO on the top's signed-off database,
# its sign-off run and the same checks on it. A flow stage that fails stops the run; a sign-off
# verdict or a check that fails is counted, and the rest goes on. The partition's sign-off runs while
# the top is built. Ends with the verdicts and a count.
set -u
cd "$(dirname "$0")/.."
JOBS=${SIGNOFF_JOBS:-6}
mkdir -p build
LOGS=build/make_signoff
rm -rf $LOGS && mkdir -p $LOGS

failed=""
stage() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name ($(date -u +%H:%M))"
  if "$@" > $LOGS/$name.log 2>&1; then
    echo "=== $name: done ($((SECONDS - start)) s)"
    return 0
  fi
  echo "=== $name: FAILED ($((SECONDS - start)) s), log $LOGS/$name.log"
  tail -n 20 $LOGS/$name.log
  failed="$failed $name"
  return 1
}
verdict() {
  grep -h '^SIGNOFF ' "$1" | tail -n 1
}

stage compare-release make --no-print-directory compare-release
stage compare-release-bad make --no-print-directory compare-release-bad
stage compare-eco make --no-print-directory compare-eco
stage compare-eco-bad make --no-print-directory compare-eco-bad
stage compare-cut-bad make --no-print-directory compare-cut-bad
stage cmb-flow make --no-print-directory cmb-final || exit 1
stage cmb-eco-first make --no-print-directory cmb-eco ECO_VARIANT=eco_first || exit 1
stage cmb-eco make --no-print-directory cmb-eco ECO_SOURCE=eco_first || exit 1
stage cmb-abstract make --no-print-directory cmb-abstract || exit 1
stage eco-synth make --no-print-directory eco-synth || exit 1

stage cmb-signoff signoff run signoff/camogli_cmb.toml -j $JOBS --record &
cmb_signoff=$!
stage eq-flow make --no-print-directory eq-final && \
  stage eq-eco-first make --no-print-directory eq-eco ECO_VARIANT=eco_first && \
  stage eq-eco make --no-print-directory eq-eco ECO_SOURCE=eco_first
eq_built=$?
wait $cmb_signoff || failed="$failed cmb-signoff"
echo "camogli_cmb: $(verdict $LOGS/cmb-signoff.log)"
[ $eq_built -eq 0 ] || { echo "make signoff: the top did not reach GDS"; exit 1; }

stage check-taps make --no-print-directory check-taps TAPS_EQ_ODB=build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/eco/6_final.odb \
  TAPS_CMB_ODB=build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/6_final.odb
stage check-taps-bad make --no-print-directory check-taps-bad TAPS_EQ_ODB=build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/eco/6_final.odb \
  TAPS_CMB_ODB=build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/6_final.odb

# The strict antenna deck reads the top's GDS for half an hour or more, and release 1.2's ECO stage
# starts from the top's database, both beside the top's sign-off
stage antenna-strict make --no-print-directory antenna-strict &
antenna=$!
stage eq-clear make --no-print-directory eq-clear &
clear=$!
stage eq-signoff signoff run signoff/camogli_eq.toml -j $JOBS --record
echo "camogli_eq: $(verdict $LOGS/eq-signoff.log)"
# The power windows simulate both final netlists for about half an hour, beside the other checks
stage power-windows make --no-print-directory power-windows &
power=$!
stage handoff make --no-print-directory handoff
for check in upf-check xprop seq-sim seq-sim-bad scan-flush flat-timing flat-timing-bad handoff-bad model-check \
  model-check-bad antenna-strict-bad topmetal2-check topmetal2-check-bad gate-report gate-report-bad; do
  stage $check make --no-print-directory $check
done
wait $antenna || failed="$failed antenna-strict"
wait $power || failed="$failed power-windows"
stage power-windows-bad make --no-print-directory power-windows-bad

# Release 1.2
wait $clear || { echo "make signoff: release 1.2's ECO stage did not reach GDS"; exit 1; }
stage eco-signoff signoff run signoff/camogli_eq_eco.toml -j $JOBS --record
echo "camogli_eq_eco: $(verdict $LOGS/eco-signoff.log)"
stage eco-checks make --no-print-directory eco-checks

echo "verdicts: camogli_cmb $(verdict $LOGS/cmb-signoff.log | cut -d' ' -f2), camogli_eq $(verdict $LOGS/eq-signoff.log | cut -d' ' -f2)," \
  "camogli_eq_eco $(verdict $LOGS/eco-signoff.log | cut -d' ' -f2)"
[ -n "$failed" ] && echo "failed:$failed"
[ -z "$failed" ]
