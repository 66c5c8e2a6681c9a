#!/bin/bash
# Strict antenna check of a GDS with a run-time copy of the kit's antenna deck
set -u

out=build/antenna/strict
top=
threads=4
limit=5400
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    -*) echo "ANTENNA FAIL: unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
gds=${1:-build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/eco/6_final.gds}
here=$(dirname "$0")

fail() {
  echo "ANTENNA FAIL: $*"
  exit 1
}

command -v klayout > /dev/null || fail "klayout not found"
[ -s "$gds" ] || fail "no GDS at $gds"
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck under $decks"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# Strict deck
# The kit's deck counts a diode that only a higher metal joins, so a long lower wire on a gate passes.
# In this copy a gate's ratio at each layer is taken as 0 only where the net up to that layer reaches
# a diode, and every remaining ratio is held to the limit without a diode. Each edit is counted, since
# a kit update that moved one would leave the kit's own rule running silently.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' "script_dir = '$decks'"; do
  [ "$(grep -cF "$edit" "$out/strict.drc")" = 1 ] || fail "the kit's deck no longer takes the edit: $edit"
done

# Run
args=(-rd input="$(realpath "$gds")" -rd report="$(realpath "$out")/antenna.lyrdb" -rd threads="$threads")
[ -n "$top" ] && args+=(-rd topcell="$top")
echo "strict antenna deck on $gds, log in $out/klayout.log"
timeout "$limit" klayout -b -r "$out/strict.drc" "${args[@]}" > "$out/klayout.log" 2>&1
status=$?
[ $status = 124 ] && fail "klayout did not finish within $limit s"
[ $status = 0 ] || fail "klayout stopped with status $status (tail of $out/klayout.log below)
$(tail -5 "$out/klayout.log")"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule"

# Verdict
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/verdict.txt"
exit "${PIPESTATUS[0]}"
