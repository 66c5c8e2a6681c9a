#!/bin/sh
# Off, on, off sequencing simulation of both levels' netlists in Icarus, with the partition unknown while off
set -u
cd "$(dirname "$0")/.."

# NETLIST is synth until both levels have a final netlist, then final. TOP_NETLIST names another
# top netlist (an ECO's), and DESIGN the design.json whose bench folder gives the bench and cases.
NETLIST=${NETLIST:-synth}
DESIGN=${DESIGN:-design.json}
BUILD=${VERIF:-build/verif}/seq_$NETLIST${PATCH:+_patched}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
FLOW=build/flow
CASE=sequencing/off_on_off

fail() {
  echo "SEQ FAIL: $*"
  exit 1
}

# the final netlists are those of the ECO stage
case $NETLIST in
  synth) NAME=1_2_yosys.v VARIANT=base ;;
  final) NAME=6_final.v VARIANT=eco ;;
  *) fail "NETLIST must be synth or final" ;;
esac
TOP_NETLIST=${TOP_NETLIST:-$FLOW/camogli_eq/results/ihp-sg13g2/camogli_eq/$VARIANT/$NAME}
CMB_NETLIST=$FLOW/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$VARIANT/$NAME

rm -rf $BUILD
mkdir -p $BUILD || fail "cannot create $BUILD"
TREE=$(python3 scripts/bench_tree.py $DESIGN) || fail "no bench in $DESIGN"
CASES=$TREE/tests/cases/$CASE
for file in $TOP_NETLIST $CMB_NETLIST $CELLS $CASES.script.hex $CASES.beats.hex $CASES.bursts.hex $CASES.expect.hex; do
  [ -f "$file" ] || fail "missing $file"
done

# PATCH names a sed script for copies of the netlists, to show the check failing
if [ -n "${PATCH:-}" ]; then
  sed -f "$PATCH" $TOP_NETLIST > $BUILD/camogli_eq.v || fail "cannot apply $PATCH"
  sed -f "$PATCH" $CMB_NETLIST > $BUILD/camogli_cmb.v || fail "cannot apply $PATCH"
  cat $TOP_NETLIST $CMB_NETLIST > $BUILD/original.v
  cat $BUILD/camogli_eq.v $BUILD/camogli_cmb.v | cmp -s - $BUILD/original.v && fail "$PATCH changed nothing"
  rm $BUILD/original.v
  echo "netlists patched by $PATCH"
else
  cp $TOP_NETLIST $BUILD/camogli_eq.v
  cp $CMB_NETLIST $BUILD/camogli_cmb.v
fi

python3 scripts/sim_cells.py $CELLS $BUILD/cells.v || fail "cannot adapt the cell models"

python3 scripts/seq_power.py $BUILD/camogli_eq.v $BUILD/camogli_cmb.v > $BUILD/seq_power.svh ||
  fail "cannot list the registers of the netlists"

iverilog -g2012 -DFUNCTIONAL -s seq_tb -I $BUILD -o $BUILD/seq_tb.vvp \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $BUILD/cells.v $BUILD/camogli_eq.v $BUILD/camogli_cmb.v \
  $TREE/tb/axil_master.sv $TREE/tb/axis_source.sv $TREE/tb/axis_sink.sv $TREE/tb/seq_tb.sv > $BUILD/build.log 2>&1
status=$?
if [ $status -ne 0 ] || grep -q "sorry:\|error:" $BUILD/build.log; then
  grep "sorry:\|error:" $BUILD/build.log | sort -u | head -20
  fail "build failed, see $BUILD/build.log"
fi

# the bench reads its case from tests/cases under its working folder
start=$(date +%s)
vvp_file=$(realpath $BUILD/seq_tb.vvp)
(cd $TREE && exec timeout 900 vvp -n $vvp_file +case=$CASE) > $BUILD/sim.log 2>&1
status=$?
echo "simulated in $(($(date +%s) - start)) s"
grep -v 'finish called\|Not enough words' $BUILD/sim.log | tail -40
[ $status -eq 0 ] || fail "simulation stopped with status $status (124 is the time-out)"
tail -3 $BUILD/sim.log | grep -q "^SEQ PASS" || fail "see $BUILD/sim.log"
echo "SEQ PASS ($NETLIST netlists)"
