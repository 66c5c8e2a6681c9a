#!/bin/sh
# Port-level comparison of two builds of the top-level bench over every run of design.json's
# bench.plusargs, with tb/port_trace.sv bound into both: the working tree's RTL against a reference
# commit's, or an ECO's patched copy (scripts/eco_apply.sh) against the reference's own sources.
# OWN_BENCH=1 builds each side with its own bench and cases, as an ECO does.
set -u
cd "$(dirname "$0")/.."
ROOT=$(pwd)

REFERENCE=${REFERENCE:-a5ce133}
ECO=${ECO:-}
OWN_BENCH=${OWN_BENCH:-}
[ -n "$ECO" ] && OWN_BENCH=1
PATCH=${PATCH:-}
CUT=${CUT:-}
PERIOD_NS=8.333
BUILD_JOBS=4
RUN_SECONDS=600
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

if [ -n "$ECO" ]; then
  WORK=build/compare_eco
  NEW=$WORK/eco${PATCH:+_patched}
  VERDICT="ECO COMPARE"
else
  WORK=build/compare
  NEW=$WORK/new${PATCH:+_patched}
  VERDICT="RELEASE COMPARE"
fi

fail() {
  echo "$*"
  echo "$VERDICT FAIL"
  exit 1
}

# design_list FILE KEY [PREFIX]: a list or value of design.json, one a line
design_list() {
  python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."): value = value[key]
for item in value if isinstance(value, list) else [value]: print(sys.argv[3] + item)' "$1" "$2" "${3:-}"
}

start=$(date +%s)
tools="verilator python3 git timeout"
[ -n "$ECO" ] && tools="$tools patch"
for tool in $tools; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
[ -f "$CELLS" ] && [ -d "$SRAM" ] || fail "kit models not found (PDK_ROOT, FLOW_HOME)"
commit=$(git rev-parse --verify --quiet "$REFERENCE^{commit}") || fail "no commit $REFERENCE"

# reference sources from their own commit and file list, for an ECO with its bench and cases
rm -rf $WORK/ref $NEW
mkdir -p $WORK/ref/src $NEW/src || fail "cannot create $WORK"
git show "$commit:design.json" > $WORK/ref/src/design.json || fail "no design.json in $REFERENCE"
files=$(design_list $WORK/ref/src/design.json files) && [ -n "$files" ] || fail "no file list in $REFERENCE's design.json"
inc=$(design_list $WORK/ref/src/design.json inc) || fail "no include list in $REFERENCE's design.json"
bench_sources=
if [ -n "$OWN_BENCH" ]; then
  for key in bench.files bench.inc bench.data; do
    bench_sources="$bench_sources $(design_list $WORK/ref/src/design.json $key)" || fail "no $key in $REFERENCE's design.json"
  done
fi
git archive -o $WORK/ref/rtl.tar "$commit" $files $inc $bench_sources && tar -x -f $WORK/ref/rtl.tar -C $WORK/ref/src ||
  fail "cannot take the sources of $REFERENCE"

# new sources: the ECO's patched copy, or the working tree's RTL
if [ -n "$ECO" ]; then
  ECO=$ECO ECO_WORK=$NEW sh scripts/eco_apply.sh > $NEW/eco_apply.log 2>&1
  status=$?
  cat $NEW/eco_apply.log
  [ $status -eq 0 ] || fail "no sources for ECO $ECO"
  files=$(design_list $NEW/src/design.json files) && [ -n "$files" ] || fail "no file list in the ECO's design.json"
else
  cp design.json $NEW/src/ || fail "no design.json"
  files=$(design_list design.json files) && [ -n "$files" ] || fail "no file list in design.json"
  inc=$(design_list design.json inc) || fail "no include list in design.json"
  tar -c -f $NEW/rtl.tar $files $inc && tar -x -f $NEW/rtl.tar -C $NEW/src || fail "cannot copy the working tree's RTL"
fi

# PATCH names a sed script for the new RTL, to show the comparison failing
if [ -n "$PATCH" ]; then
  [ -f "$PATCH" ] || fail "no patch $PATCH"
  cp -r $NEW/src $NEW/unpatched
  for file in $files; do
    sed -f "$PATCH" $NEW/unpatched/$file > $NEW/src/$file || fail "cannot apply $PATCH to $file"
  done
  diff -r -U0 $NEW/unpatched $NEW/src > $NEW/patch.diff
  case $? in
    0) fail "$PATCH changed nothing" ;;
    1) echo "new RTL patched by $PATCH:" && cat $NEW/patch.diff ;;
    *) fail "cannot compare the patched RTL" ;;
  esac
fi

python3 scripts/compare_traces.py ports $WORK/ref/src $NEW/src tb/port_trace.sv || fail "port lists differ"

# A release comparison builds both sides with the working tree's bench, so that the RTL is all that
# differs. A bench that expects a functional change cannot run the reference, so then each side takes
# its own bench and cases.
if [ -n "$ECO" ]; then
  REF_BENCH=$WORK/ref/src
  NEW_BENCH=$NEW/src
elif [ -n "$OWN_BENCH" ]; then
  REF_BENCH=$WORK/ref/src
  NEW_BENCH=.
else
  REF_BENCH=.
  NEW_BENCH=.
fi

# run lists, every reference run kept by the new bench
design_list $NEW_BENCH/design.json bench.plusargs > $WORK/runs.txt && [ -s $WORK/runs.txt ] || fail "no run list in design.json"
design_list $REF_BENCH/design.json bench.plusargs > $WORK/ref/runs.txt || fail "no run list in $REFERENCE's design.json"
dropped=$(grep -vxF -f $WORK/runs.txt $WORK/ref/runs.txt)
[ -z "$dropped" ] || fail "runs of $REFERENCE that the new bench lacks: $dropped"

# build SIDE BENCH: SIDE's RTL with the bench of the tree BENCH, both with their design.json
build() {
  sources=$(design_list $1/src/design.json files $1/src/) || fail "no file list in $1"
  includes=$(design_list $1/src/design.json inc +incdir+$1/src/) || fail "no include list in $1"
  bench=$(design_list $2/design.json bench.files $2/) || fail "no bench in $2/design.json"
  bench_inc=$(design_list $2/design.json bench.inc +incdir+$2/) || fail "no bench include list in $2/design.json"
  bench_top=$(design_list $2/design.json bench.top) || fail "no bench top in $2/design.json"
  defines=$(design_list $2/design.json bench.defines +define+) || fail "no bench defines in $2/design.json"
  macros=$(design_list $2/design.json macros) || fail "no macros in $2/design.json"
  kit=$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  for macro in $macros; do
    case $macro in
      RM_IHPSG13_*) kit="$kit $SRAM/$macro.v" ;;
    esac
  done

  # same warnings and initial values as tb/run_bench.sh, a single simulation thread
  verilator --binary --timing -j $BUILD_JOBS --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $defines $includes $bench_inc \
    --top-module $bench_top -Mdir $1/obj -o bench $kit $CELLS $sources $bench tb/port_trace.sv \
    > $1/build.log 2>&1 || { grep -A3 '%Error' $1/build.log | head -20; fail "build of $1 failed, see $1/build.log"; }
}

build $WORK/ref $REF_BENCH
build $NEW $NEW_BENCH
echo "built in $(($(date +%s) - start)) s"

# run SIDE BENCH ARGS NAME: one run in the tree BENCH, which holds the bench's cases
run() {
  mkdir -p $1/runs
  (cd $2 && exec timeout $RUN_SECONDS $ROOT/$1/obj/bench +verilator+seed+1 $3 +period_ns=$PERIOD_NS \
    +port_trace=$ROOT/$1/runs/$4.trace) > $1/runs/$4.log 2>&1 < /dev/null
  status=$?
  [ $status -eq 0 ] && return 0
  echo "$4 on $1 stopped with status $status (124 is the time-out)"
  return 1
}

if [ -n "$ECO" ]; then
  echo "reference $REFERENCE ($commit) against ECO $ECO, $(wc -l < $WORK/runs.txt) runs"
else
  echo "reference $REFERENCE ($commit) against the working tree, $(wc -l < $WORK/runs.txt) runs"
fi
printf '%-28s %8s\n' run cycles

failed=0
compared=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  stopped=0

  # a run that only the new bench has can only be judged by that bench
  if grep -qxF -e "$args" $WORK/ref/runs.txt; then
    run $WORK/ref $REF_BENCH "$args" "$name" || stopped=1
    run $NEW $NEW_BENCH "$args" "$name" || stopped=1
    python3 scripts/compare_traces.py run $CUT "$name" $WORK/ref/runs $NEW/runs && [ $stopped -eq 0 ] || failed=$((failed + 1))
  else
    run $NEW $NEW_BENCH "$args" "$name" || stopped=1
    python3 scripts/compare_traces.py bench "$name" $NEW/runs && [ $stopped -eq 0 ] || failed=$((failed + 1))
  fi
  compared=$((compared + 1))
done < $WORK/runs.txt

echo "compared in $(($(date +%s) - start)) s"
[ $compared -eq "$(wc -l < $WORK/runs.txt)" ] || fail "$compared of $(wc -l < $WORK/runs.txt) runs compared"
[ $failed -eq 0 ] || fail "$failed runs failed"
echo "$VERDICT PASS"
