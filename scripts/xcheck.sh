#!/usr/bin/env bash
set -u -o pipefail

out=${CHECK_OUT:-build/checks/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/compile.log" "$out/run.log"

fail() {
  echo "MISS: $*"
  echo "xcheck: FAIL"
  exit 1
}

# SOURCES
# The RTL in design.json order. A self-test names a replacement for one file.
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json gives no RTL files"
[ "${#files[@]}" -gt 0 ] || fail "design.json gives no RTL files"
for replacement in "$@"; do
  original=${replacement%%=*}
  found=0
  for n in "${!files[@]}"; do
    if [ "${files[$n]}" = "$original" ]; then
      files[$n]=${replacement#*=}
      found=1
    fi
  done
  [ "$found" -eq 1 ] || fail "$original is not an RTL file of design.json"
done

# Icarus from all-X state, with the kit's functional SRAM models and an own
# model of the clock gate cell.
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" "${files[@]}" tb/xcheck_tb.sv \
  scripts/scan_shift_gate.v scripts/tie_cells.v "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$out/xcheck.vvp" ]; then
  grep -E "error|syntax" "$out/compile.log"
  fail "Icarus cannot compile the RTL: $(grep -cE ': (error|syntax)' "$out/compile.log") errors, listed above"
fi

timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
grep -v "^VCD\|finish called" "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log" || { echo "xcheck: FAIL"; exit 1; }
echo "xcheck: PASS"
