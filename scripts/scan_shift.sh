#!/usr/bin/env bash
set -u -o pipefail

flow_out=${FLOW_OUT:-build/flow}
out=${CHECK_OUT:-build/checks/scan_shift}
cells=${CELL_MODELS:-build/checks/cells.v}
jobs=${CHECK_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mode=${1:-check}
mkdir -p "$out"
case $mode in
  check | plant | plant-hold | plant-unchained) ;;
  *) echo "usage: scan_shift.sh check [NETLIST] | plant OUTPUT | plant-hold OUTPUT | plant-unchained OUTPUT"; exit 2 ;;
esac

fail() {
  echo "MISS: $*"
  echo "scan-shift: FAIL"
  exit 1
}

# NETLIST
# The final netlist once it exists, else one written from the database in
# which global placement stitched the chains.
netlist=${2:-${NETLIST:-}}
if [ "$mode" != check ]; then
  netlist=${NETLIST:-}
fi
if [ -z "$netlist" ]; then
  netlist=$flow_out/final.v
  if [ ! -f "$netlist" ]; then
    database=$flow_out/global_place.odb
    [ -f "$database" ] || fail "neither $flow_out/final.v nor $database exists"
    netlist=$out/global_place.v
    if [ ! -f "$netlist" ] || [ "$database" -nt "$netlist" ]; then
      echo "read_db $database; write_verilog $netlist" \
        | openroad -no_init -exit -threads 1 > "$out/write_verilog.log" 2>&1 \
        || fail "openroad could not write a netlist from $database"
    fi
  fi
fi
[ -f "$netlist" ] || fail "netlist $netlist does not exist"

if [ "$mode" != check ]; then
  python3 scripts/scan_shift.py "$mode" "$netlist" "$2"
  exit $?
fi

# CHAIN LENGTHS
# Both flow reports describe the same chains, since the scan stage only checks
# chains that global placement stitched; the newer one is read.
report=${REPORT:-}
if [ -z "$report" ]; then
  report=$flow_out/reports/scan_chains.txt
  if [ -f "$flow_out/reports/scan.txt" ] && [ "$flow_out/reports/scan.txt" -nt "$report" ]; then
    report=$flow_out/reports/scan.txt
  fi
fi
[ -f "$report" ] || fail "scan chain report $report does not exist"
[ -f "$cells" ] || fail "cell models $cells do not exist"

echo "netlist $netlist"
echo "report  $report"
python3 scripts/scan_shift.py trace "$netlist" "$report" "$out/lengths.txt" | tee "$out/trace.txt"
trace_status=$?

# SIMULATION
# Verilator with cells from Liberty, the kit's functional SRAM models and an
# own clock gate model. The tree and hold buffers are zero-delay cells here.
build=$out/obj
simulator=$build/scan_shift_sim
if [ ! -x "$simulator" ] || [ "$(cat "$build/netlist.txt" 2>/dev/null)" != "$netlist" ] \
    || [ "$netlist" -nt "$simulator" ] || [ scripts/scan_shift_tb.sv -nt "$simulator" ] \
    || [ scripts/scan_shift_gate.v -nt "$simulator" ] || [ "$cells" -nt "$simulator" ]; then
  rm -rf "$build"
  verilator --binary --timing -j "$jobs" --top-module scan_shift_tb -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
    -Mdir "$build" -o scan_shift_sim \
    scripts/scan_shift_tb.sv "$netlist" "$cells" scripts/scan_shift_gate.v \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "Verilator could not build the netlist"; }
  echo "$netlist" > "$build/netlist.txt"
fi

# The flops start from random values, as after power-up.
timeout 600 "$simulator" +verilator+rand+reset+2 +verilator+seed+7 $(cat "$out/lengths.txt") \
  > "$out/shift.log" 2>&1
sim_status=$?
grep -v "^- " "$out/shift.log"
grep -q "^SCAN SHIFT PASS" "$out/shift.log" || sim_status=1

if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ]; then
  echo "scan-shift: FAIL"
  exit 1
fi
echo "scan-shift: PASS"
