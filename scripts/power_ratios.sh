#!/usr/bin/env bash
set -u -o pipefail

flow_out=${FLOW_OUT:-build/flow}
out=${CHECK_OUT:-build/checks/power_ratios}
build=${POWER_BUILD:-build/checks/power_ratios/obj}
cells=${CELL_MODELS:-build/checks/cells.v}
jobs=${CHECK_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mode=${1:-check}
period_ns=6.944
mkdir -p "$out"
case $mode in
  check | idle-fine) ;;
  *) echo "usage: power_ratios.sh [check | idle-fine]"; exit 2 ;;
esac

fail() {
  echo "MISS: $*"
  echo "power-ratios: FAIL"
  exit 1
}

# NETLIST AND PARASITICS
# The synthesized netlist by default. A netlist with a SPEF beside it, as the
# final one has, is read with its parasitics.
netlist=${NETLIST:-$flow_out/synth.v}
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
spef=${SPEF-${netlist%.v}.spef}
[ -n "$spef" ] && [ ! -f "$spef" ] && spef=""
[ -f "$cells" ] || fail "cell models $cells do not exist"
echo "netlist     $netlist"
echo "parasitics  ${spef:-none, pin capacitances only}"

# SIMULATION BUILD
# The bench runs on the netlist under an own harness, which opens and closes
# the SAIF dump at the bench's power window.
sources=(tb/emr_demod_tb.sv scripts/power_ratios_harness.sv "$netlist" "$cells" scripts/scan_shift_gate.v
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" scripts/power_ratios_main.cpp)
simulator=$build/power_sim
stale=0
[ -x "$simulator" ] || stale=1
[ "$(cat "$build/netlist.txt" 2>/dev/null)" = "$netlist" ] || stale=1
for source in "${sources[@]}"; do
  [ "$source" -nt "$simulator" ] && stale=1
done
if [ "$stale" -eq 1 ]; then
  rm -rf "$build"
  mkdir -p "$build"
  echo "building the simulation (Verilator, $jobs jobs)"
  verilator --cc --exe --build --timing -j "$jobs" --top-module power_ratios_harness -DFUNCTIONAL \
    --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique -Mdir "$build" -o power_sim "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "Verilator could not build the bench on $netlist"; }
  echo "$netlist" > "$build/netlist.txt"
fi

# WORKLOADS
# Each run goes on one thread, the three side by side.
for test in workload hover coarse; do
  rm -f "$out/$test.saif" "$out/$test.log" "$out/$test.result" "$out/$test.sta.log"
done
rm -f "$out/power_ratios.txt"
window=""
[ "$mode" = idle-fine ] && window=+idle_window
for test in workload hover coarse; do
  extra=""
  [ "$test" = workload ] && extra=$window
  timeout 900 "$simulator" +test=$test $extra +saif="$out/$test.saif" +verilator+rand+reset+2 \
    +verilator+seed+1 > "$out/$test.log" 2>&1 &
done
wait

for test in workload hover coarse; do
  log=$out/$test.log
  grep -q "^BENCH PASS" "$log" || { grep -m5 "BENCH" "$log"; fail "the $test run does not pass on the netlist"; }
  written=$(sed -n 's/^activity window: \([0-9]*\) ps written.*/\1/p' "$log")
  [ -n "$written" ] || fail "the $test run wrote no activity window"
  from=$(sed -n 's/^FIGURE power_from_ns \([0-9]*\)/\1/p' "$log")
  to=$(sed -n 's/^FIGURE power_to_ns \([0-9]*\)/\1/p' "$log")
  [ -n "$from" ] && [ -n "$to" ] || fail "the $test run prints no power window"
  if [ "$test" = workload ] && [ -n "$window" ]; then
    echo "$test: activity of $((written / 1000)) ns in stop mode, before the bench's window"
    continue
  fi
  awk -v w="$written" -v f="$from" -v t="$to" -v p="$period_ns" \
    'BEGIN { d = w / 1000 - (t - f); exit (d < -p - 1 || d > p + 1) }' \
    || fail "the $test activity covers $written ps, the bench's window is $from to $to ns"
  echo "$test: activity from $from to $to ns ($(( (to - from) * 1000 / 6944 )) cycles)"
done

# POWER
for test in workload hover coarse; do
  POWER_NETLIST=$netlist POWER_SAIF=$out/$test.saif POWER_SPEF=$spef POWER_RESULT=$out/$test.result \
    timeout 900 sta -no_init -exit -threads 1 scripts/power_ratios.tcl > "$out/$test.sta.log" 2>&1 &
done
wait
for test in workload hover coarse; do
  grep "^MISS" "$out/$test.sta.log"
  [ -s "$out/$test.result" ] || { tail -5 "$out/$test.sta.log"; fail "OpenSTA gave no power for $test"; }
done

tclsh scripts/power_ratios_summary.tcl "$out" | tee "$out/power_ratios.txt"
status=$?
if [ "$status" -ne 0 ]; then
  echo "power-ratios: FAIL"
  exit 1
fi
echo "power-ratios: PASS"
