#!/usr/bin/env bash
set -u -o pipefail

out=${CHECK_OUT:-build/checks/covering_random_start}
jobs=${CHECK_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=6.944
run_seconds=120

# Over seeds 1 to 300, 20 covering checks of release 1.1 stopped a run on the
# first edges, before the reset had passed its synchronizer. These seeds trip
# all 20 there, and seed 9 trips the delay-line check without its reset
# qualifier, which the self-test plants.
seeds=(9 17 30 44 101)

fail() {
  echo "MISS: $*"
  echo "covering-random-start: FAIL"
  exit 1
}

for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"

# SOURCES
# The RTL and bench of design.json. A self-test names a replacement for one
# RTL file as rtl/NAME.sv=COPY.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json gives no RTL files"
[ "${#rtl[@]}" -gt 0 ] || fail "design.json gives no RTL files"
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
  || fail "design.json gives no bench top"
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "design.json gives no bench files"
mapfile -t tests < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
  || fail "design.json gives no bench runs"
[ "${#tests[@]}" -gt 0 ] || fail "design.json gives no bench runs"

for replacement in "$@"; do
  original=${replacement%%=*}
  found=0
  for n in "${!rtl[@]}"; do
    if [ "${rtl[$n]}" = "$original" ]; then
      rtl[$n]=${replacement#*=}
      found=1
    fi
  done
  [ "$found" -eq 1 ] || fail "$original is not an RTL file of design.json"
done
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

# BENCH BUILD
# Two-state, as covering_selftest.sh builds it, but every variable that has
# no initial value gets a random one from the run's seed.
models=(scripts/scan_shift_gate.v scripts/tie_cells.v "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
rm -rf "$out/obj" "$out/runs"
mkdir -p "$out/runs"
start=$SECONDS
timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
  && timeout 900 make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] && [ -x "$out/obj/bench" ] \
  || fail "bench build failed (exit $status), see $out/build.log"
echo "bench built in $((SECONDS - start)) s"

# RUNS
# Every bench run at every seed. A run passes when it exits 0, prints no
# error or failed assertion, and its last line before Verilator's own is
# BENCH PASS.
run_one() {
  local seed=$1
  local test=$2
  local name
  name="$(tr -d '+' <<< "$test" | tr ' =' '_-')_seed$seed"
  local log=$out/runs/$name.log
  timeout "$run_seconds" "$out/obj/bench" +verilator+rand+reset+2 "+verilator+seed+$seed" $test \
    "+period_ns=$period_ns" > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  local first_error
  first_error=$(grep -m1 -E 'Assertion failed|%Error|BENCH FAIL|BENCH ERROR' "$log")
  if [ "$code" -eq 124 ]; then
    echo "FAIL  $name: no end after $run_seconds s" > "$log.verdict"
  elif [ -n "$first_error" ]; then
    echo "FAIL  $name: $first_error" > "$log.verdict"
  elif [ "$code" -ne 0 ]; then
    echo "FAIL  $name: exit $code" > "$log.verdict"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "FAIL  $name: last line '$last'" > "$log.verdict"
  else
    echo "pass  $name" > "$log.verdict"
  fi
}

start=$SECONDS
for seed in "${seeds[@]}"; do
  for test in "${tests[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$seed" "$test" &
  done
done
wait

# VERDICT
expected=$((${#seeds[@]} * ${#tests[@]}))
verdicts=$(find "$out/runs" -name '*.verdict' | wc -l)
passed=$(cat "$out"/runs/*.verdict 2>/dev/null | grep -c '^pass')
grep -h '^FAIL' "$out"/runs/*.verdict 2>/dev/null | sort
echo "$passed of $expected runs passed in $((SECONDS - start)) s (seeds ${seeds[*]})"
[ "$verdicts" -eq "$expected" ] || fail "$verdicts verdicts for $expected runs"
[ "$passed" -eq "$expected" ] || fail "$((expected - passed)) runs failed, listed above"
echo "covering-random-start: PASS"
