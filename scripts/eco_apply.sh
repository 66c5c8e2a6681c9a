#!/bin/sh
# A functional ECO's sources: copies of the RTL, bench, model, cases and design.json with the ECO's
# patches (eco/NAME/*.patch, in name order, for patch -p1) applied, in build/eco/NAME/src, the cases
# written again by the patched generator, and build/eco/NAME/design.json, the copy's design.json with
# its paths from the project's root, for sign-off (ECO_WORK names another folder). The committed tree
# stays release 1.1's.
set -u
cd "$(dirname "$0")/.."

ECO=${ECO:-counter_clear}
WORK=${ECO_WORK:-build/eco/$ECO}
SRC=$WORK/src

fail() {
  echo "$*"
  echo "ECO SOURCES FAIL"
  exit 1
}

[ -d eco/$ECO ] || fail "no eco/$ECO"
patches=$(ls eco/$ECO/*.patch 2>/dev/null)
[ -n "$patches" ] || fail "no patch in eco/$ECO"
rm -rf $SRC && mkdir -p $SRC || fail "cannot create $SRC"
cp -r rtl tb model tests design.json $SRC/ && mkdir -p $SRC/signoff && cp signoff/camogli_eq.toml $SRC/signoff/ || fail "cannot copy the sources"
for patch in $patches; do
  patch -d $SRC -p1 --no-backup-if-mismatch --forward --batch -s < $patch || fail "$patch does not apply"
  echo "applied $patch"
done
(cd $SRC && python3 tests/gen_cases.py > gen_cases.log 2>&1) || { cat $SRC/gen_cases.log; fail "the patched generator failed"; }

# design.json of the copy, its paths from the project's root
python3 - "$SRC" "$WORK/design.json" <<'PY' || fail "cannot write $WORK/design.json"
import json, sys
from pathlib import Path
src, out = sys.argv[1], sys.argv[2]
design = json.loads(Path(src, "design.json").read_text())
def moved(path):
    if not Path(src, path).exists():
        raise SystemExit(f"design.json names {path}, which the copy lacks")
    return f"{src}/{path}"
design["files"] = [moved(p) for p in design["files"]]
design["inc"] = [moved(p) for p in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(p) for p in bench[key]]
design["model"] = moved(design["model"])
Path(out).write_text(json.dumps(design, indent=1) + "\n")
PY
echo "ECO SOURCES $ECO: $(echo $patches | wc -w) patches in $SRC"
