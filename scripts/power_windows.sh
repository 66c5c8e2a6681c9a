#!/bin/sh
# Power windows of both levels' final netlists: switching activity from the gate-level bench
# (tb/power_tb.sv of the sources that DESIGN lists) over each window, then per-instance power at the
# typical corner in OpenSTA
set -u
cd "$(dirname "$0")/.."

FLOW=${FLOW:-build/flow}
SIGNOFF=${SIGNOFF:-build/signoff}
OUT=${OUT:-build/power}
DESIGN=${DESIGN:-design.json}
TOP_NETLIST=${TOP_NETLIST:-$FLOW/camogli_eq/results/ihp-sg13g2/camogli_eq/eco/6_final.v}
CMB_NETLIST=${CMB_NETLIST:-$FLOW/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/6_final.v}
CMB_VIEW=${CMB_VIEW:-$FLOW/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/camogli_cmb_typ.lib}
TOP_SPEF=${TOP_SPEF:-$SIGNOFF/camogli_eq/parasitics/typ_1p20V_25C.spef}
CMB_SPEF=${CMB_SPEF:-$SIGNOFF/camogli_cmb/parasitics/typ_1p20V_25C.spef}
WINDOWS=${WINDOWS:-rate standby}
RATE_ARGS=${RATE_ARGS:-+warmup=12 +bursts=24}
STANDBY_ARGS=${STANDBY_ARGS:-+standby_cycles=20000}
JOBS=${JOBS:-4}
SIM_TIMEOUT=${SIM_TIMEOUT:-5400}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
CELLS=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
STDCELL_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "POWER WINDOWS FAIL: $*"
  exit 1
}

for tool in verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $TOP_NETLIST $CMB_NETLIST $CMB_VIEW $TOP_SPEF $CMB_SPEF $CELLS $STDCELL_LIB; do
  [ -f "$file" ] || fail "missing $file"
done
TREE=$(python3 scripts/bench_tree.py $DESIGN) || fail "no bench in $DESIGN"

# netlists and cell models
rm -rf $OUT
mkdir -p $OUT/sim || fail "cannot create $OUT"
cp $TOP_NETLIST $OUT/sim/camogli_eq.v && cp $CMB_NETLIST $OUT/sim/camogli_cmb.v || fail "cannot copy the netlists"
python3 scripts/sim_cells.py $CELLS $OUT/sim/cells.v || fail "cannot adapt the cell models"

MACROS=$(cat $OUT/sim/camogli_eq.v $OUT/sim/camogli_cmb.v | grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' | sort -u)
[ -n "$MACROS" ] || fail "no SRAM macros in the netlists"
SRAM_MODELS=$SRAM/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_LIBS=
for macro in $MACROS; do
  [ -f $SRAM/verilog/$macro.v ] && [ -f $SRAM/lib/${macro}_typ_1p20V_25C.lib ] || fail "no model or Liberty of $macro"
  SRAM_MODELS="$SRAM_MODELS $SRAM/verilog/$macro.v"
  SRAM_LIBS="$SRAM_LIBS $SRAM/lib/${macro}_typ_1p20V_25C.lib"
done

# The netlists' nets are traced, those named with a leading underscore too, but not the
# cell and memory models' internals, which would multiply the trace. The bench and the
# harness that instantiates the netlist stay traced, as tracing_off on either covers the DUT.
cat > $OUT/sim/trace.vlt << EOF
\`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "$SRAM/verilog/*"
tracing_off -file "*tb/axi*"
EOF

# bench
start=$(date +%s)
verilator --binary --timing --trace-saif --trace-underscore -j $JOBS --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP --x-initial unique --x-assign unique +define+FUNCTIONAL \
  --output-split 20000 --output-split-cfuncs 2000 \
  -I$TREE/tb --top-module power_tb -Mdir $OUT/sim/obj -o power_tb \
  $OUT/sim/trace.vlt $SRAM_MODELS $OUT/sim/cells.v $OUT/sim/camogli_eq.v $OUT/sim/camogli_cmb.v \
  $TREE/tb/axil_master.sv $TREE/tb/axis_source.sv $TREE/tb/axis_sink.sv $TREE/tb/power_tb.sv > $OUT/sim/build.log 2>&1 ||
  { grep -A3 '%Error' $OUT/sim/build.log | head -30; fail "bench build failed, see $OUT/sim/build.log"; }
echo "bench built in $(($(date +%s) - start)) s"
[ -n "${BUILD_ONLY:-}" ] && exit 0

# Windows, run side by side. The bench reads its case from tests/cases under its working folder.
run=$(realpath $OUT)
for window in $WINDOWS; do
  case $window in
    rate) args=$RATE_ARGS ;;
    standby) args=$STANDBY_ARGS ;;
    *) fail "unknown window $window" ;;
  esac
  ( start=$(date +%s)
    (cd $TREE && exec timeout $SIM_TIMEOUT $run/sim/obj/power_tb +verilator+seed+1 +window=$window \
      +saif=$run/$window.saif $args) > $OUT/$window.log 2>&1
    echo "status $?" >> $OUT/$window.log
    echo "$window window simulated in $(($(date +%s) - start)) s" ) &
done
wait

for window in $WINDOWS; do
  grep -v '^FIGURE\|^- \|^status' $OUT/$window.log | tail -5
  grep '^FIGURE' $OUT/$window.log > $OUT/$window.figures
  grep -q '^status 0$' $OUT/$window.log || fail "$window simulation stopped with $(grep '^status' $OUT/$window.log)"
  grep -q '^POWER BENCH PASS' $OUT/$window.log || fail "$window bench did not pass, see $OUT/$window.log"
  [ -s $OUT/$window.saif ] || fail "no activity from the $window window"
  python3 scripts/power_activity.py $OUT/$window.saif $OUT/$window.figures \
    --top $OUT/$window.camogli_eq.activity.tcl --cmb $OUT/$window.camogli_cmb.activity.tcl ||
    fail "cannot read the activity of the $window window"
done

# Power of each level on its own netlist and extraction. The top reads the partition as
# its abstract, which carries no power, and the partition is measured on its own over
# the same window.
for window in $WINDOWS; do
  for level in camogli_eq camogli_cmb; do
    if [ $level = camogli_eq ]; then
      netlist=$OUT/sim/camogli_eq.v spef=$TOP_SPEF libs="$CMB_VIEW"
    else
      [ $window = standby ] && continue
      netlist=$OUT/sim/camogli_cmb.v spef=$CMB_SPEF libs=
    fi
    POWER_LEVEL=$level POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_ACTIVITY=$OUT/$window.$level.activity.tcl \
      POWER_LIBS="$STDCELL_LIB $SRAM_LIBS $libs" POWER_SDC=constraints/$level.func.sdc \
      POWER_TABLE=$OUT/$window.$level.tsv \
      timeout 1800 sta -no_init -no_splash -exit scripts/power_windows.tcl > $OUT/$window.$level.log 2>&1 ||
      { tail -20 $OUT/$window.$level.log; fail "power of $level in the $window window, see $OUT/$window.$level.log"; }
    grep -q '^POWER TABLE' $OUT/$window.$level.log || fail "no table from $OUT/$window.$level.log"
    grep '^POWER PINS\|^POWER TABLE\|^Total' $OUT/$window.$level.log
  done
done

# VDD_CMB is off in standby, so the partition draws nothing there
for window in $WINDOWS; do
  [ $window = standby ] && echo "standby: camogli_cmb on VDD_CMB, off, 0 mW by definition"
done
echo "POWER WINDOWS RUN $OUT"
