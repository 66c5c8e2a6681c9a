#!/bin/sh
# Clock gate report of both levels at the slow and fast corners, one sta session each
set -u
cd "$(dirname "$0")/.."

# GATE_BUILD reads another build's layouts (release 1.0's, for one), and TOP_SIGNOFF another whole
# sign-off run of the top (an ECO's); the reports stay in this build, in OUT
GATE_LEVELS=${GATE_LEVELS:-camogli_eq camogli_cmb}
GATE_CORNERS=${GATE_CORNERS:-slow fast}
OUT=${OUT:-build/gates}
THREADS=4

rm -rf $OUT
mkdir -p $OUT || { echo "GATE REPORT FAIL: cannot create $OUT"; exit 1; }
echo "layouts from ${GATE_BUILD:-build}"

for level in $GATE_LEVELS; do
  for corner in $GATE_CORNERS; do
    echo "$level $corner"
  done
done | xargs -P $THREADS -L 1 sh -c \
  'LEVEL=$0 CORNER=$1 CSV='$OUT'/$0.$1.csv timeout 1800 sta -exit -no_init scripts/gate_report.tcl > '$OUT'/$0_$1.log 2>&1'

failed=0
runs=0
for level in $GATE_LEVELS; do
  for corner in $GATE_CORNERS; do
    runs=$((runs + 1))
    log=$OUT/${level}_$corner.log
    sed -n '/^Clock arrival/,/^CSV /p' $log
    if ! grep '^GATE REPORT ' $log; then
      echo "$level $corner: no result, see $log"
      failed=$((failed + 1))
    elif ! grep -q '^GATE REPORT PASS' $log; then
      failed=$((failed + 1))
    fi
    echo
  done
done

# one CSV for the run records
{
  echo "level,corner,$(head -1 $(ls $OUT/*.csv | head -1))"
  for level in $GATE_LEVELS; do
    for corner in $GATE_CORNERS; do
      [ -f $OUT/$level.$corner.csv ] && tail -n +2 $OUT/$level.$corner.csv | sed "s/^/$level,$corner,/"
    done
  done
} > $OUT/gates.csv

if [ $failed -ne 0 ]; then
  echo "GATE REPORT FAIL: $failed of $runs runs, logs in $OUT"
  exit 1
fi
echo "GATE REPORT PASS: $runs runs, table in $OUT/gates.csv"
