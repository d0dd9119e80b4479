#!/usr/bin/env bash
set -u -o pipefail

out=${CHECK_OUT:-build/checks/covering_selftest}
jobs=${CHECK_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=6.944
mkdir -p "$out"

# PLANTED FAULTS
# One fault for each covering assertion: a copy of one RTL file gets one
# edited line, and the named bench run must stop on the assertion's message.
# Most faults open a gate in the cycles in which its parent gate is closed.
names=()
files=()
runs=()
messages=()
edits=()

fault() {
  names+=("$1")
  files+=("$2")
  runs+=("$3")
  messages+=("$4")
  edits+=("$5")
}

# Opens gate $2 of file $1 whenever $3 is true, under the fault name $4
open_gate() {
  fault "$4" "$1" "${6:-idle}" "$5" "/emr_clock_gate $2 (/,/gclk/ s/\\.enable\\( *\\)(\\(.*\\)),\$/.enable\\1(\\2 | $3),/"
}

# Closes gate $2 of file $1 whenever $3 is true
close_gate() {
  fault "$4" "$1" "$6" "$5" "/emr_clock_gate $2 (/,/gclk/ s/\\.enable\\( *\\)(\\(.*\\)),\$/.enable\\1((\\2) \\& ~$3),/"
}

# SB macro wrapper
fault sb_access emr_sram_spectrum.sv workload "SB access with the macro gate closed" \
  '/emr_clock_gate u_macro_gate (/,/gclk/ s/\.enable\( *\)(\(.*\) | read_pending),$/.enable\1((\2) \& ~write | read_pending),/'
fault sb_data_gate emr_sram_spectrum.sv workload "SB data gate open under the closed macro gate" \
  '/emr_clock_gate u_macro_gate (/,/gclk/ s/\.enable\( *\)(\(.*\) | read_pending),$/.enable\1(\2),/'
fault sb_read_data emr_sram_spectrum.sv workload "SB read data edge removed by the data gate" \
  '/emr_clock_gate u_data_gate (/,/gclk/ s/(read_pending)/(read_pending \& ~enable)/'

# Ingress
for gate in sample control difference delay old_low old_high; do
  open_gate emr_ingress.sv "u_${gate}_gate" "~root_enable" "ingress_$gate" \
    "ingress $gate gate open under the closed root gate"
done
fault delay_access emr_ingress.sv idle "delay-line access with the ingress root gate closed" \
  '/emr_sram_delay u_delay0 (/,/read_data/ s/(delay_enable)/(delay_enable | ~root_enable)/'
fault delay_read_data emr_ingress.sv workload "delay-line read data edge removed by the old-sample gate" \
  '/emr_clock_gate u_old_low_gate (/,/gclk/ s/(update \& (phase == 6.d4))/(update \& (phase == 6'"'"'d4) \& position[0])/'

# Twiddle table
for gate in position output; do
  open_gate emr_twiddle.sv "u_${gate}_gate" "~root_enable" "twiddle_$gate" \
    "twiddle $gate gate open under the closed root gate"
done

# DFT lanes
for gate in issue period access read difference twiddle product sum; do
  open_gate emr_dft_lane.sv "u_${gate}_gate" "~root_enable" "lane_$gate" \
    "lane $gate gate open under the closed root gate"
done
fault state_read emr_dft_lane.sv idle "state macro read with the lane root gate closed" \
  '/emr_sram_state u_state_re (/,/write_data/ s/(issue_valid)/(issue_valid | ~root_enable)/'
fault state_write emr_dft_lane.sv idle "state macro write with the lane root gate closed" \
  '/emr_sram_state u_state_re (/,/write_data/ s/(sum_valid)/(sum_valid | ~root_enable)/'
fault state_read_data emr_dft_lane.sv workload "state read data edge removed by the read gate" \
  '/emr_clock_gate u_read_gate (/,/gclk/ s/(access_valid)/(access_valid \& ~access_entry[0])/'

# Readout
open_gate emr_readout.sv u_tail_gate "~root_enable" readout_tail "readout tail gate open under the closed root gate"
open_gate emr_readout.sv u_request_gate "~root_enable" readout_request \
  "readout request gate open under the closed root gate"
open_gate emr_readout.sv u_baseline_hold_gate "~root_enable" readout_baseline_hold \
  "readout baseline hold gate open under the closed root gate"
open_gate emr_readout.sv u_delay_gate "~root_enable" readout_delay \
  "readout lane 1 delay gate open under the closed root gate"
open_gate emr_readout.sv u_summary_gate "~root_enable" readout_summary \
  "readout summary gate open under the closed root gate"
open_gate emr_readout.sv u_context_gate "~root_enable" readout_context \
  "readout context gate open under the closed root gate"
open_gate emr_readout.sv u_frame_end_gate "~root_enable" readout_frame_end \
  "readout frame end gate open under the closed root gate"
for gate in round sub last spectrum mag best; do
  open_gate emr_readout.sv "u_${gate}_gate" "~root_enable" "readout_$gate" \
    "readout $gate gate open under the closed root gate"
done
close_gate emr_readout.sv u_root_gate pass_start pass_period "pass_period load with the readout root gate closed" \
  workload
fault window_count emr_readout.sv coarse "window_count load with the readout root gate closed" \
  '/assign pass_done / s/= summary_valid \&/= (summary_valid | (~root_enable \& ~summary_last)) \&/'

# Records
for gate in queue count output; do
  open_gate emr_records.sv "u_${gate}_gate" "~root_enable" "records_$gate" \
    "records $gate gate open under the closed root gate"
done
fault records_channel emr_records.sv idle "records channel summary gate open under the closed root gate" \
  '/begin : g_channel$/,/gclk/ s/(write_here)/(write_here | ~root_enable)/'
fault records_frame emr_records.sv idle "records frame summary gate open under the closed root gate" \
  '/begin : g_frame$/,/gclk/ s/(write_here)/(write_here | ~root_enable)/'
fault output_valid emr_records.sv backpressure "output_valid load with the records root gate closed" \
  '/assign root_enable / s/ | output_valid$//'

# Register block
for gate in mode timing tx irq_enable threshold press irq_status errors record_a record_b sb response; do
  open_gate emr_registers.sv "u_${gate}_gate" "~root_enable" "registers_$gate" \
    "registers $gate gate open under the closed root gate"
done
open_gate emr_registers.sv u_list_gate "~root_enable" registers_list \
  "registers coil list gate open under the closed root gate"
fault apply_pending emr_registers.sv idle "apply_pending load with the registers root gate closed" \
  '/assign apply_write / s/axi_wdata\[0\];/axi_wdata[0] | ~root_enable;/'

# Spectrum store
for gate in valid queue head presence sample axis_result count back back_request back_write step word_low \
  word_high; do
  open_gate emr_spectrum_store.sv "u_${gate}_gate" "~root_enable" "store_$gate" \
    "store $gate gate open under the closed root gate"
done
for gate in operand mac frac pressure; do
  open_gate emr_freq_tracker.sv "u_${gate}_gate" "(state == IDLE)" "tracker_$gate" \
    "tracker $gate gate open under the closed compute gate"
done
for gate in absolute magnitude scale weighted sum moment result; do
  open_gate emr_position.sv "u_${gate}_gate" "(state == IDLE)" "position_$gate" \
    "position $gate gate open under the closed compute gate"
done
for gate in data divisor exact; do
  open_gate emr_divider.sv "u_${gate}_gate" "~busy" "divider_$gate" \
    "divider $gate gate open under the closed compute gate"
done
fault axi_access emr_spectrum_store.sv sbaccess "AXI access load with the store root gate closed" \
  '/assign root_enable / s/ | sb_request | / | /'
fault reload_pending emr_spectrum_store.sv edges "reload_pending load with the store root gate closed" \
  '/assign root_enable / s/ | reload_request | / | /'
fault frame_end_state emr_spectrum_store.sv workload "frame-end state load with the store root gate closed" \
  '/assign frame_busy / s/(front_state != IDLE)/(front_state != IDLE \& front_state != AXIS_START)/'

# AXI front end
fault axi_control emr_axi_frontend.sv sbaccess "AXI handshake register busy with the control gate closed" \
  's/^          s_axi_arready <= 1.b0;/          s_axi_arready <= s_axi_arready;/'

# Sequencer
close_gate emr_sequencer.sv u_state_gate advance period_state "period state load with the state gate closed" idle
close_gate emr_sequencer.sv u_bank_gate advance readout_bank "readout bank load with the bank gate closed" workload

# BENCH BUILD
# As signoff builds the bench, with the kit's SRAM models and an own model of
# the clock gate cell.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || { echo "covering-selftest: FAIL, design.json gives no RTL files"; exit 1; }
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
models=(scripts/scan_shift_gate.v scripts/tie_cells.v "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

build() {
  local dir=$1
  local sources=()
  for file in "${rtl[@]}"; do
    sources+=("$dir/rtl/$(basename "$file")")
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --main --exe \
    --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -I"$dir/rtl" "${models[@]}" "${sources[@]}" "${bench[@]}" \
    > "$dir/build.log" 2>&1 \
    && make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$dir/build.log" 2>&1
}

run_bench() {
  timeout 300 "$1/obj/bench" +verilator+seed+1 "+test=$2" "+period_ns=$period_ns" > "$1/test=$2.log" 2>&1
}

# UNMODIFIED COPY
# Every run that a fault uses must pass on the RTL as it is.
check_unmodified() {
  local dir=$out/unmodified
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  if ! build "$dir"; then
    echo "BUILD FAILED  unmodified copy, see $dir/build.log" > "$dir/verdict"
    return
  fi
  local failed=()
  for test in $(printf '%s\n' "${runs[@]}" | sort -u); do
    run_bench "$dir" "$test"
    if ! tail -n 5 "$dir/test=$test.log" | grep -q "^BENCH PASS" || grep -q "Assertion failed" "$dir/test=$test.log"; then
      failed+=("$test")
    fi
  done
  if [ "${#failed[@]}" -eq 0 ]; then
    echo "passes        unmodified copy, runs $(printf '%s\n' "${runs[@]}" | sort -u | tr '\n' ' ')" > "$dir/verdict"
  else
    echo "FAILS         unmodified copy, runs ${failed[*]}" > "$dir/verdict"
  fi
}

# Plants fault $1, builds and runs, and leaves one verdict line
check_fault() {
  local n=$1
  local name=${names[$n]}
  local file=${files[$n]}
  local test=${runs[$n]}
  local message=${messages[$n]}
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i "${edits[$n]}" "$dir/rtl/$file"
  diff "rtl/$file" "$dir/rtl/$file" > "$dir/fault.diff"
  if [ "$(grep -c '^>' "$dir/fault.diff")" -ne 1 ]; then
    echo "NOT PLANTED   $name: the edit changed $(grep -c '^>' "$dir/fault.diff") lines of $file" > "$dir/verdict"
    return
  fi
  if ! build "$dir"; then
    echo "BUILD FAILED  $name, see $dir/build.log" > "$dir/verdict"
    return
  fi
  run_bench "$dir" "$test"
  local first
  first=$(grep -m1 "Assertion failed" "$dir/test=$test.log")
  if [ -n "$first" ] && [[ "$first" == *"$message"* ]] && ! grep -q "^BENCH PASS" "$dir/test=$test.log"; then
    echo "caught        $name, test=$test: ${first#*Assertion failed in }" > "$dir/verdict"
  else
    echo "MISSED        $name, test=$test: ${first:-$(grep -m1 "BENCH" "$dir/test=$test.log")}" > "$dir/verdict"
  fi
}

# VARIANTS
# Each variant builds on one thread, CHECK_JOBS of them side by side. Names
# given as arguments select some faults.
selected=()
for n in "${!names[@]}"; do
  if [ "$#" -eq 0 ] || [[ " $* " == *" ${names[$n]} "* ]]; then
    selected+=("$n")
  fi
done
[ "${#selected[@]}" -gt 0 ] || { echo "covering-selftest: FAIL, no fault is named $*"; exit 1; }

check_unmodified &
for n in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  check_fault "$n" &
done
wait

status=0
cat "$out/unmodified/verdict" 2>/dev/null || { echo "FAILS         unmodified copy, no verdict"; status=1; }
grep -q "^passes" "$out/unmodified/verdict" 2>/dev/null || status=1
caught=0
for n in "${selected[@]}"; do
  if [ -f "$out/${names[$n]}/verdict" ]; then
    cat "$out/${names[$n]}/verdict"
    grep -q "^caught" "$out/${names[$n]}/verdict" && caught=$((caught + 1))
  else
    echo "NO VERDICT    ${names[$n]}"
  fi
done
[ "$caught" -eq "${#selected[@]}" ] || status=1

if [ "$status" -ne 0 ]; then
  echo "covering-selftest: FAIL, $caught of ${#selected[@]} planted faults caught"
  exit 1
fi
echo "covering-selftest: PASS, $caught of ${#selected[@]} planted faults caught"
