#!/usr/bin/env bash
set -u -o pipefail

released=${1:?usage: eco_patch_selftest.sh RELEASED_NETLIST [OUT_DIR]}
out=${2:-build/checks/eco_patch_selftest}
python=${PYTHON:-python3}
mkdir -p "$out"

fail() {
  echo "eco-patch-selftest: FAIL: $*"
  exit 1
}

[ -f "$released" ] || fail "$released does not exist"

# REFERENCES
# Two changes on copies of the RTL, made here and never kept: the version
# field set to 0x02, which is a re-tie, and a bit of the ID register's
# constant, which needs spare gates.
variant() {
  local name=$1 file=$2 edit=$3
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/synth/reports"
  cp rtl/*.sv "$dir/rtl/"
  sed -i "$edit" "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    fail "the edit of $file for $name matched nothing"
  fi
  FLOW_OUT=$dir/synth RTL_FILES="$(ls "$dir"/rtl/*.sv | tr '\n' ' ')" CORE_PERIOD_NS=6.944 BINS=8 \
    yosys -c flow/synth.tcl > "$dir/synth/synth.log" 2>&1 \
    || fail "synthesis of $name, see $dir/synth/synth.log"
}

variant version emr_demod.sv "s/\.VALUE (8'h01)/.VALUE (8'h02)/"
variant id_constant emr_registers.sv "s/16'hE3D1, version/16'hE3D5, version/"

# PATCHES THAT MUST PROVE
for name in version id_constant; do
  dir=$out/$name
  "$python" scripts/eco_patch.py "$released" "$dir/synth/synth.v" "$dir/eco" > "$dir/eco_patch.log" 2>&1 \
    || fail "eco_patch failed on $name, see $dir/eco/patch_report.txt"
  grep -q "^RESULT PASS" "$dir/eco/patch_report.txt" || fail "no RESULT PASS for $name"
done

# A released netlist with the version tie cells must give two re-ties and no gate
if grep -q 'u_version\.g_bit\[1\]\.g_tie\.u_tie' "$released"; then
  "$python" - "$out/version/eco/edits.json" <<'EOF' || fail "the version patch is not two re-ties alone"
import json, sys
edits = json.load(open(sys.argv[1]))
nets = sorted(r["net"] for r in edits["reties"])
ok = len(nets) == 2 and not edits["cells"] and not edits["flops"] and not edits["rewires"]
print("version patch:", nets, len(edits["cells"]), "cells")
sys.exit(0 if ok else 1)
EOF
fi

# WRONG EDITS THAT MUST FAIL
# Each copy of a proved edits.json has one fault, and the proof alone must
# reject it.
corrupt() {
  "$python" - "$1" "$2" "$3" <<'EOF'
import json, sys
source, fault, target = sys.argv[1:]
edits = json.load(open(source))
swap = {"nand2": "nor2", "nor2": "nand2", "xor2": "nand2", "inv": "buf", "buf": "inv",
        "a21oi": "o21ai", "o21ai": "a21oi"}
if fault == "retie":
    if not edits["reties"]:
        sys.exit(3)
    edits["reties"][0]["value"] ^= 1
elif fault == "kind":
    roots = [r["net"][4:] for r in edits["rewires"] if r["net"].startswith("new:g")]
    cells = [c for c in edits["cells"] if c["id"] in roots and c["kind"] in swap]
    if not cells:
        sys.exit(3)
    cells[0]["kind"] = swap[cells[0]["kind"]]
elif fault == "rewire":
    if not edits["rewires"]:
        sys.exit(3)
    del edits["rewires"][0]
elif fault == "empty":
    for group in ("reties", "cells", "flops", "rewires"):
        edits[group] = []
json.dump(edits, open(target, "w"), indent=2)
EOF
}

checked=0
for name in version id_constant; do
  dir=$out/$name
  "$python" scripts/eco_patch.py --verify "$dir/eco/edits.json" "$released" "$dir/synth/synth.v" "$dir/proved" \
    > "$dir/proved.log" 2>&1 || fail "the proof rejected the proved edits of $name, see $dir/proved.log"
  for fault in retie kind rewire empty; do
    wrong=$dir/wrong_$fault.json
    corrupt "$dir/eco/edits.json" "$fault" "$wrong"
    status=$?
    [ $status -eq 3 ] && continue
    [ $status -eq 0 ] || fail "could not write $wrong"
    if "$python" scripts/eco_patch.py --verify "$wrong" "$released" "$dir/synth/synth.v" "$dir/wrong_$fault" \
        > "$dir/wrong_$fault.log" 2>&1; then
      fail "the proof passed edits with fault '$fault' on $name"
    fi
    grep -q "NOT EQUIVALENT" "$dir/wrong_$fault/verify_report.txt" \
      || fail "edits with fault '$fault' on $name failed without a failed proof, see $dir/wrong_$fault.log"
    echo "eco-patch-selftest: $name, fault '$fault': rejected"
    checked=$((checked + 1))
  done
done
[ $checked -ge 3 ] || fail "only $checked faults could be planted"

# A missing reference is a failure, never a pass
if "$python" scripts/eco_patch.py "$released" "$out/missing.v" "$out/missing" > "$out/missing.log" 2>&1; then
  fail "eco_patch passed without a reference netlist"
fi

echo "eco-patch-selftest: PASS ($checked wrong edits rejected)"
