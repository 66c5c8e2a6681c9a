#!/bin/sh
# Four-state reset simulation of camogli_eq in Icarus, from an all-X start
set -u
cd "$(dirname "$0")/.."

# SOURCE is rtl (design.json's files as written), elab (the same, elaborated and flattened by yosys
# read_slang, still word-level) or synth (the flow's netlists of both levels). DESIGN names another
# design.json, such as an ECO's patched copy, whose bench folder gives the bench too.
SOURCE=${SOURCE:-rtl}
DESIGN=${DESIGN:-design.json}
BUILD=${VERIF:-build/verif}/xprop_$SOURCE${PATCH:+_patched}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
CELLS=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
FLOW=build/flow
TOP_NETLIST=$FLOW/camogli_eq/results/ihp-sg13g2/camogli_eq/base/1_2_yosys.v
CMB_NETLIST=$FLOW/camogli_cmb/results/ihp-sg13g2/camogli_cmb/base/1_2_yosys.v
MACROS="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

rm -rf $BUILD
mkdir -p $BUILD/src || fail "cannot create $BUILD"
TREE=$(python3 scripts/bench_tree.py $DESIGN) || fail "no bench in $DESIGN"

python3 scripts/sim_cells.py $CELLS $BUILD/cells.v || fail "cannot adapt the cell models at $CELLS"
MODELS="$SRAM/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $BUILD/cells.v"
for macro in $MACROS; do
  MODELS="$MODELS $SRAM/verilog/$macro.v"
done

case $SOURCE in
  rtl | elab) FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $DESIGN) ||
    fail "no file list in $DESIGN" ;;
  synth) FILES="$TOP_NETLIST $CMB_NETLIST" ;;
  *) fail "SOURCE must be rtl, elab or synth" ;;
esac

# Sources, copied. PATCH names a sed script for the copies, to show the check failing.
COPIES=""
for file in $FILES; do
  [ -f "$file" ] || fail "missing $file"
  copy=$BUILD/src/$file
  mkdir -p "$(dirname "$copy")"
  if [ -n "${PATCH:-}" ]; then
    sed -f "$PATCH" "$file" > "$copy" || fail "cannot apply $PATCH"
  else
    cp "$file" "$copy"
  fi
  COPIES="$COPIES $copy"
done
if [ -n "${PATCH:-}" ]; then
  cat $FILES > $BUILD/original.all
  cat $COPIES > $BUILD/patched.all
  cmp -s $BUILD/original.all $BUILD/patched.all && fail "$PATCH changed nothing"
  echo "sources patched by $PATCH"
fi

# internal registers to check
case $SOURCE in
  rtl)
    # Without elaboration the register names come from the RTL itself.
    {
      echo "task automatic check_all(input string label);"
      for name in u_power_seq.state u_power_seq.iso u_power_seq.pwr_en u_power_seq.clk_en u_power_seq.cmb_rst_n \
        u_scheduler.state u_scheduler.owner_a u_scheduler.owner_b u_scheduler.valid u_link.state u_link.busy \
        u_regs.enable u_regs.pwr_req u_ingress.busy u_egress.skid_valid u_cmb.u_control.cmb_idle; do
        echo "  if ((^dut.$name) === 1'bx) unknown_state(label, \"$name\");"
      done
      echo "endtask"
      echo "task automatic check_control(input string label);"
      echo "  check_all(label);"
      echo "endtask"
    } > $BUILD/xprop_state.svh
    SIM_FILES="$MODELS $COPIES"
    ;;
  elab)
    LIBS=""
    for macro in $MACROS; do
      LIBS="$LIBS $SRAM/lib/${macro}_typ_1p20V_25C.lib"
    done
    yosys -q -l $BUILD/elab.log -p "read_liberty -lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
      read_liberty -lib $LIBS; read_slang -D FUNCTIONAL --top camogli_eq $COPIES; hierarchy -top camogli_eq; bwmuxmap; bmuxmap; demuxmap;
      write_verilog -noattr $BUILD/elab.v" > /dev/null 2>&1 || fail "yosys could not elaborate the RTL, see $BUILD/elab.log"
    python3 - $BUILD/elab.v > $BUILD/xprop_state.svh <<'EOF' || fail "no registers found in the elaborated RTL"
import re, sys
names = []
for line in open(sys.argv[1]):
    match = re.match(r"\s*reg\s+(?:\[[^\]]*\]\s+)?(\\\S+|\w+)\s*;", line)
    if match:
        name = match.group(1)
        names.append(name + " " if name.startswith("\\") else name)
if not names:
    sys.exit(1)
# SRAM read registers, and the staging input register behind them, load in every cycle, and
# the macro's output is unknown until its first read after power-on.
sram_read = re.compile(r"(u_buffer_[ab]|u_trellis\.u_sram|u_bank|u_context)\.rdata|u_staging\.\\?sample\b")
for task, keep in (("check_all", lambda n: True), ("check_control", lambda n: not sram_read.search(n))):
    print(f"task automatic {task}(input string label);")
    for name in names:
        if keep(name):
            label = name.strip().lstrip("\\")
            print(f'  if ((^dut.{name}) === 1\'bx) unknown_state(label, "{label}");')
    print("endtask")
EOF
    SIM_FILES="$MODELS $BUILD/elab.v"
    ;;
  synth)
    python3 scripts/netlist_paths.py --top camogli_eq --kind state $COPIES > $BUILD/state.txt ||
      fail "no registers found in the netlists"
    python3 - $BUILD/state.txt > $BUILD/xprop_state.svh <<'EOF'
import re, sys
paths = [line.rstrip("\n") for line in open(sys.argv[1])]
sram_read = re.compile(r"(u_buffer_[ab]|u_trellis\.u_sram|u_bank|u_context)\S*\s*\.\\?rdata|u_staging\.\\?sample\b")
for task in ("check_all", "check_control"):
    print(f"task automatic {task}(input string label);")
    for path in paths:
        if task == "check_control" and sram_read.search(path):
            continue
        label = path.replace("\\", "").replace(" ", "")
        print(f'  if (dut.{path}.Q !== 1\'b0 && dut.{path}.Q !== 1\'b1) unknown_state(label, "{label}");')
    print("endtask")
EOF
    SIM_FILES="$MODELS $COPIES"
    ;;
esac

iverilog -g2012 -DFUNCTIONAL -s xprop_tb -I $BUILD -o $BUILD/xprop_tb.vvp $SIM_FILES $TREE/tb/xprop_tb.sv \
  > $BUILD/build.log 2>&1
status=$?
if [ $status -ne 0 ] || grep -q "sorry:\|error:" $BUILD/build.log; then
  echo "Icarus cannot build the $SOURCE sources:"
  grep "sorry:\|error:" $BUILD/build.log | sed 's|^.*/src/||' | sort -u | head -40
  fail "build failed, see $BUILD/build.log"
fi

timeout 600 vvp -n $BUILD/xprop_tb.vvp > $BUILD/sim.log 2>&1
status=$?
grep -v "finish called" $BUILD/sim.log | head -60
[ $status -eq 0 ] || fail "simulation stopped with status $status"
tail -3 $BUILD/sim.log | grep -q "^XPROP PASS" || fail "see $BUILD/sim.log"
echo "XPROP PASS ($SOURCE)"
