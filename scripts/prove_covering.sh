#!/usr/bin/env bash
set -u -o pipefail

mode=prove
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
out=$(realpath -m "${1:-${FORMAL_OUT:-build/formal}}")
cd "$(dirname "$0")/.."

sby_file=formal/emr_sequencer.sby
sources=(formal/sg13g2_slgcp_1.sv formal/emr_sequencer_formal.sv rtl/emr_clock_gate.sv rtl/emr_sequencer.sv)

# TOOLS AND FILES
status=0
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "FAIL          $tool not found"; status=1; }
done
for file in "$sby_file" "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL          $file missing"; status=1; }
done
[ "$status" -eq 0 ] || exit 1
mkdir -p "$out" || exit 1

# Runs task $2 on sequencer source $3 in folder $1 and leaves its status in
# $1/verdict: PASS, FAIL, UNKNOWN or ERROR, with the seconds taken.
run_task() {
  local dir=$1
  local start=$SECONDS
  SEQUENCER_SOURCE=$3 sby -f -d "$dir" "$sby_file" "$2" > "$dir.log" 2>&1
  mkdir -p "$dir"
  local result
  result=$(awk 'NR == 1 { print $1 }' "$dir/status" 2>/dev/null)
  case "$result" in
    PASS|FAIL|UNKNOWN) ;;
    *) result=ERROR ;;
  esac
  echo "$result $((SECONDS - start))" > "$dir/verdict"
}

# Names the assertion at source range $2 (as 571.5-572.67) of file $1 by its
# gate and message, or prints nothing.
assertion_name() {
  local first=${2%%.*}
  local last=${2#*-}
  last=${last%%.*}
  local text
  text=$(sed -n "${first},${last}p" "$1")
  local gate
  gate=$(grep -o 'u_[a-z_]*_gate' <<< "$text" | head -n 1)
  local message
  message=$(grep -o '\$error("[^"]*")' <<< "$text" | sed 's/^\$error("//; s/")$//')
  [ -n "$gate" ] && [ -n "$message" ] && echo "$gate, $message"
}

# Failing assertion of folder $1, as "range step"
failed_assertion() {
  sed -n 's/.*summary: *failed assertion .* at emr_sequencer\.sv:\([0-9.-]*\) step \([0-9]*\)$/\1 \2/p' "$1/logfile.txt" | head -n 1
}

# PROOF
# k-induction over every input sequence, with reset only in the first cycle,
# once on whole core_clk cycles and once on both clock edges with the latch
# gates kept.
if [ "$mode" = prove ]; then
  for task in prove prove_latch; do
    label="covering proof"
    [ "$task" = prove_latch ] && label="covering proof, latch gates"
    dir=$out/$task
    run_task "$dir" "$task" rtl/emr_sequencer.sv
    read -r result seconds < "$dir/verdict"
    ranges=$(sed -n 's/.*type="ASSERT" location="emr_sequencer\.sv:\([0-9.-]*\)".*/\1/p' "$dir"/*.xml 2>/dev/null)
    if [ -z "$ranges" ]; then
      echo "FAIL          $label $result, no assertion found, see $dir.log"
      status=1
      continue
    fi
    failed=$(failed_assertion "$dir")
    for range in $ranges; do
      name=$(assertion_name "$dir/src/emr_sequencer.sv" "$range")
      if [ -z "$name" ]; then
        echo "FAIL          $label, assertion at emr_sequencer.sv:${range%%.*} not named in the source"
        status=1
      elif [ "$result" = PASS ]; then
        echo "PASS          $label, $name (emr_sequencer.sv:${range%%.*}, ${seconds} s)"
      elif [ "${failed%% *}" = "$range" ]; then
        echo "FAIL          $label, $name (emr_sequencer.sv:${range%%.*}, counterexample at step ${failed#* })"
        status=1
      else
        echo "FAIL          $label $result, $name (emr_sequencer.sv:${range%%.*})"
        status=1
      fi
    done
    [ "$result" = PASS ] || { status=1; echo "See $dir.log"; }
  done
  exit "$status"
fi

# PLANTED FAULTS
# Each fault deletes one term of a gate enable in a copy of the sequencer.
# The proof must then not pass, and a search from reset must end on that
# gate's assertion. The phase-63 term of the bank gate needs a window aborted
# in its first period while the readout of a whole window before it runs, so
# its search is the fine-scan scenario of the reach task.
names=(bank_phase63 state_error)
tasks=(reach bmc)
gates=(u_bank_gate u_state_gate)
edits=(
  's/^\( *assign bank_load *= (phase == 6.d62)\) | ((phase == 6.d63) & context_deferred);$/\1;/'
  '/emr_clock_gate u_state_gate (/,/gclk/ s/ | error_now | frame_step)/ | frame_step)/'
)

for n in "${!names[@]}"; do
  name=${names[$n]}
  fault_dir=$out/selftest/$name
  rm -rf "$fault_dir"
  mkdir -p "$fault_dir"
  source=$fault_dir/emr_sequencer.sv
  sed "${edits[$n]}" rtl/emr_sequencer.sv > "$source"
  diff rtl/emr_sequencer.sv "$source" > "$fault_dir/fault.diff"
  if [ "$(grep -c '^>' "$fault_dir/fault.diff")" -ne 1 ]; then
    echo "FAIL          selftest $name not planted, the edit changed $(grep -c '^>' "$fault_dir/fault.diff") lines"
    status=1
    continue
  fi

  run_task "$fault_dir/prove" prove "$source"
  read -r proof proof_seconds < "$fault_dir/prove/verdict"
  run_task "$fault_dir/${tasks[$n]}" "${tasks[$n]}" "$source"
  read -r search search_seconds < "$fault_dir/${tasks[$n]}/verdict"

  failed=$(failed_assertion "$fault_dir/${tasks[$n]}")
  caught=
  if [ -n "$failed" ]; then
    caught=$(assertion_name "$fault_dir/${tasks[$n]}/src/emr_sequencer.sv" "${failed%% *}")
  fi
  summary="proof $proof (${proof_seconds} s), ${tasks[$n]} $search (${search_seconds} s)"
  if [ "$proof" != PASS ] && [ "$proof" != ERROR ] && [ "$search" = FAIL ] && [ "${caught%%,*}" = "${gates[$n]}" ]; then
    echo "PASS          selftest $name, $summary, counterexample at step ${failed#* } on $caught"
  else
    echo "FAIL          selftest $name, $summary, ${caught:-no counterexample on ${gates[$n]}}, see $fault_dir"
    status=1
  fi
done
exit "$status"
