#!/bin/sh
# Flat timing of both levels in every mode at the slow and fast corners, one sta session each
set -u
cd "$(dirname "$0")/.."

# STAGE=synth PARASITICS=none runs the synthesized netlists without wires, for development only
STAGE=${STAGE:-final}
PARASITICS=${PARASITICS:-spef}
THREADS=2
# FLAT_MODES and FLAT_CORNERS narrow the run, for the check's own test only
FLAT_MODES=${FLAT_MODES:-func cmb_off shift}
FLAT_CORNERS=${FLAT_CORNERS:-slow fast}
BUILD=${VERIF:-build/verif}/flat_${STAGE}_$PARASITICS
export STAGE PARASITICS

rm -rf $BUILD
mkdir -p $BUILD || { echo "FLAT TIMING FAIL: cannot create $BUILD"; exit 1; }
[ "$PARASITICS" = none ] && echo "DEVELOPMENT RUN: $STAGE netlists without parasitics, not a flat timing result"

for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    echo "$mode $corner"
  done
done | xargs -P $THREADS -L 1 sh -c \
  'MODE=$0 CORNER=$1 timeout 1800 sta -exit -no_init scripts/flat_timing.tcl > '$BUILD'/$0_$1.log 2>&1'

failed=0
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    log=$BUILD/${mode}_$corner.log
    line=$(grep '^FLAT [a-z]' $log)
    if [ -z "$line" ]; then
      grep 'FLAT TIMING ERROR' $log || echo "$mode $corner: no result, see $log"
      failed=$((failed + 1))
      continue
    fi
    echo "$line"
    # a read that only warns is still a failed read, except for the SPEF's pins of the antenna diodes,
    # which are physical-only cells that the final netlists leave out (a diode's input, no timing arc)
    diode='^Warning 16\(48\|50\): .* \(instance ANTENNA_[0-9]*:A\|net ANTENNA_[0-9]*\) not found\.$'
    diodes=$(grep -c "$diode" $log)
    [ "$diodes" -gt 0 ] && echo "  $diodes SPEF references to antenna diodes left out (not in the netlists)"
    if grep '^Warning\|^Error' $log | grep -qv "$diode"; then
      grep '^Warning\|^Error' $log | grep -v "$diode" | head -5
      failed=$((failed + 1))
    fi
    grep -q '^FLAT TIMING PASS' $log || failed=$((failed + 1))
  done
done

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL: $failed of $(($(echo $FLAT_MODES | wc -w) * $(echo $FLAT_CORNERS | wc -w))) runs, logs in $BUILD"
  exit 1
fi
[ "$PARASITICS" = none ] && echo "FLAT TIMING PASS (development run only)" || echo "FLAT TIMING PASS"
