#!/bin/sh
# Builds the top-level testbench once and runs every entry of the bench's run list in design.json.
set -u
cd "$(dirname "$0")/.."

BUILD=build/bench
PERIOD_NS=8.333
THREADS=2
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

mkdir -p $BUILD
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $BUILD/runs.txt ||
  { echo "no run list in design.json"; exit 1; }
# then the extra runs of the same bench that the top's sign-off configuration lists
python3 -c 'import json, tomllib; top = json.load(open("design.json"))["bench"]["top"]
extra = tomllib.load(open("signoff/camogli_eq.toml", "rb")).get("extra_bench", [])
print("\n".join(args for bench in extra if bench["top"] == top for args in bench["plusargs"]))' >> $BUILD/runs.txt ||
  { echo "cannot read the extra runs of signoff/camogli_eq.toml"; exit 1; }
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  { echo "no file list in design.json"; exit 1; }

# same warnings and initial values as the sign-off build
verilator --binary --timing -j $THREADS -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --x-initial unique --x-assign unique +define+FUNCTIONAL \
  --top-module camogli_eq_tb -Mdir $BUILD/obj -o camogli_eq_tb \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $CELLS $RTL tb/axil_master.sv tb/axis_source.sv tb/axis_sink.sv tb/camogli_eq_tb.sv \
  > $BUILD/build.log 2>&1 || { grep -A3 '%Error' $BUILD/build.log | head -30; echo "bench build failed"; exit 1; }

failed=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  $BUILD/obj/camogli_eq_tb +verilator+seed+1 $args +period_ns=$PERIOD_NS > "$BUILD/$name.log" 2>&1
  end=$(date +%s.%N)
  last=$(sed '/^- .*Verilog \$finish/,$d' "$BUILD/$name.log" | grep -v '^FIGURE ' | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$BUILD/$name.log"; then
    failed=$((failed + 1))
  fi
done < $BUILD/runs.txt
grep -h '^FIGURE' $BUILD/*.log
echo "$failed runs failed"
[ $failed -eq 0 ]
