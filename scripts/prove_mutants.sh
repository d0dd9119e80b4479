#!/usr/bin/env bash
set -u -o pipefail

mode=prove
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
out=$(realpath -m "${1:-${FORMAL_MUTANTS_OUT:-build/formal_mutants}}")
cd "$(dirname "$0")/.."

# A proof still running after this long counts as failed.
time_limit=${MUTANT_PROOF_SECONDS:-2400}

# TOOLS AND FILES
status=0
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL          $tool not found"; status=1; }
done
for file in formal/sg13g2_slgcp_1.sv formal/mutants/*.sby formal/mutants/*.sv; do
  [ -f "$file" ] || { echo "FAIL          $file missing"; status=1; }
done
[ "$status" -eq 0 ] || exit 1
mkdir -p "$out" || exit 1

# Runs task $3 of proof file $2 in folder $1, with the mutant sources in the
# environment, and leaves PASS, FAIL, UNKNOWN or ERROR and the seconds taken
# in $1/verdict.
run_proof() {
  local dir=$1
  local start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$(dirname "$dir")"
  timeout "$time_limit" sby -f -d "$dir" "$2" $3 > "$dir.log" 2>&1
  mkdir -p "$dir"
  local result
  result=$(awk 'NR == 1 { print $1 }' "$dir/status" 2>/dev/null)
  case "$result" in
    PASS|FAIL|UNKNOWN) ;;
    *) result=ERROR ;;
  esac
  echo "$result $((SECONDS - start))" > "$dir/verdict"
}

# Writes the copy of rtl/$2 with edit $3 to $1, its module renamed with
# _mutant, and checks that the edit removed $4 lines and added $5.
plant() {
  local module
  module=$(basename "$2" .sv)
  mkdir -p "$(dirname "$1")"
  sed -e "s/^module $module\\b/module ${module}_mutant/" -e "$3" "rtl/$2" > "$1"
  diff "rtl/$2" "$1" > "$1.diff"
  local removed
  local added
  removed=$(grep -c '^<' "$1.diff")
  added=$(grep -c '^>' "$1.diff")
  [ "$removed" -eq $(($4 + 1)) ] && [ "$added" -eq $(($5 + 1)) ]
}

# Text of the failing assertion of folder $1, as "file:line text"
failed_assertion() {
  local place
  place=$(sed -n 's/.*failed assertion .* at \([a-z_]*\.sv\):\([0-9]*\)\..*/\1:\2/p' "$1/logfile.txt" | head -n 1)
  [ -n "$place" ] || return
  echo "$place $(sed -n "${place#*:}p" "$1/src/${place%%:*}" | sed 's/^ *//')"
}

# MUTANTS
# Each is the sign-off draw's change, written into a copy of its module. A
# lost reset is a flop whose reset pin never acts, so the copy loads the flop
# in reset as in any other cycle.
names=(sb_s_read_pending position_result_load readout_sub_valid store_root_enable lane1_issue_entry)
labels=(
  "rtl/emr_sram_spectrum.sv:55 u_sb_s read_pending never reset"
  "rtl/emr_position.sv:385 state == POSITION_DIVIDE stuck at 1 in result_load"
  "rtl/emr_readout.sv:389 lane 1 sub_valid never reset"
  "rtl/emr_spectrum_store.sv:125 reload_pending stuck at 1 in root_enable"
  "rtl/emr_dft_lane.sv:161 lane 1 issue_entry[1] inverted"
)
proofs=(sram_spectrum store readout store lane)

read_pending_edit='/^  always_ff @(posedge macro_clk or negedge rst_n) begin$/,/^  end$/c\  always_ff @(posedge macro_clk) begin\n    read_pending <= enable \& ~write;\n  end'
result_load_edit='/^  assign result_load = /s/ | (state == POSITION_DIVIDE \& div_done)/ | (1'"'"'b1 \& div_done)/'
sub_valid_edit='/^    end else begin : g_delayed$/,/^      emr_clock_gate u_delay_gate/{
/^          sub_valid <= 1.b0;$/d
/^          sub_valid <= round_valid;$/d
/^      emr_clock_gate u_delay_gate/i\      always_ff @(posedge root_clk) begin\n        sub_valid <= round_valid;\n      end\n
}'
root_enable_edit='/^  assign root_enable = /s/ | reload_pending | / | 1'"'"'b1 | /'
issue_entry_edit='s/^  logic \[5:0\] issue_entry;$/  logic [5:0] issue_entry;\n  logic [5:0] issue_entry_stored;\n\n  assign issue_entry = issue_entry_stored ^ 6'"'"'b000010;/
s/^      issue_entry   <= 6'"'"'d0;$/      issue_entry_stored <= 6'"'"'d0;/
s/^      issue_entry <= issue_entry + 6'"'"'d1;$/      issue_entry_stored <= issue_entry + 6'"'"'d1;/'

# The store's copy takes the position unit's copy, so the store miter serves
# a mutant of either.
position_instance_edit='s/^  emr_position u_position ($/  emr_position_mutant u_position (/'

# PLANTED FAULTS
# One for each miter, changing an output of its module within a few cycles.
# The miter must then fail on an output. The lane's keeps the entry swap,
# which its miter expects.
rdata_fault='/^      rdata <= macro_dout;$/s/macro_dout/~macro_dout/'
frame_end_fault='/^      frame_end <= pass_done \& summary_last;$/s/pass_done \& summary_last/1'"'"'b1/'
sb_ack_fault='/^  assign sb_ack   = axi_read_data | axi_write_done;$/s/ | axi_write_done//'
readout_valid_fault='s/^      readout_valid <= access_valid \& access_readout;$/      readout_valid <= access_valid;/'

# Writes the sources of mutant $1 into folder $2, the planted fault of its
# miter instead when $3 is "fault", and exports their paths.
plant_mutant() {
  local src=$2/src
  case "$1" in
    sb_s_read_pending)
      export MUTANT_SOURCE=$src/emr_sram_spectrum_mutant.sv
      if [ "$3" = fault ]; then
        plant "$MUTANT_SOURCE" emr_sram_spectrum.sv "$rdata_fault" 1 1
      else
        plant "$MUTANT_SOURCE" emr_sram_spectrum.sv "$read_pending_edit" 6 2
      fi
      ;;
    position_result_load)
      export POSITION_SOURCE=$src/emr_position_mutant.sv
      export STORE_SOURCE=$src/emr_spectrum_store_mutant.sv
      plant "$POSITION_SOURCE" emr_position.sv "$result_load_edit" 1 1 &&
        plant "$STORE_SOURCE" emr_spectrum_store.sv "$position_instance_edit" 1 1
      ;;
    readout_sub_valid)
      export MUTANT_SOURCE=$src/emr_readout_mutant.sv
      if [ "$3" = fault ]; then
        plant "$MUTANT_SOURCE" emr_readout.sv "$frame_end_fault" 1 1
      else
        plant "$MUTANT_SOURCE" emr_readout.sv "$sub_valid_edit" 2 4
      fi
      ;;
    store_root_enable)
      export POSITION_SOURCE=$src/emr_position_mutant.sv
      export STORE_SOURCE=$src/emr_spectrum_store_mutant.sv
      plant "$POSITION_SOURCE" emr_position.sv "" 0 0 || return 1
      if [ "$3" = fault ]; then
        plant "$STORE_SOURCE" emr_spectrum_store.sv "$position_instance_edit
$sb_ack_fault" 2 2
      else
        plant "$STORE_SOURCE" emr_spectrum_store.sv "$position_instance_edit
$root_enable_edit" 2 2
      fi
      ;;
    lane1_issue_entry)
      export MUTANT_SOURCE=$src/emr_dft_lane_mutant.sv
      if [ "$3" = fault ]; then
        plant "$MUTANT_SOURCE" emr_dft_lane.sv "$issue_entry_edit
$readout_valid_fault" 4 7
      else
        plant "$MUTANT_SOURCE" emr_dft_lane.sv "$issue_entry_edit" 3 6
      fi
      ;;
  esac
}

# Proofs that the miters' assumptions rest on, each shared by the mutants
# that name it
supports=("store_reset registers_reset readout_reset" "" "store_reset registers_reset" "" "sequencer_schedule lane_reads lane_pair readout_lane1")

# Known gaps that keep a passing miter from settling its mutant
gaps=("" "" "" "" "")

if [ "$mode" = selftest ]; then
  for n in 0 2 3 4; do
    name=${names[$n]}
    proof=${proofs[$n]}
    dir=$out/selftest/$proof
    rm -rf "$dir"
    if ! plant_mutant "$name" "$dir" fault; then
      echo "FAIL          selftest $proof miter, fault not planted, see $dir/src"
      status=1
      continue
    fi
    run_proof "$dir/prove" "formal/mutants/$proof.sby" prove
    read -r proof_result proof_time < "$dir/prove/verdict"
    run_proof "$dir/bmc" "formal/mutants/$proof.sby" bmc
    read -r search_result search_time < "$dir/bmc/verdict"
    caught=$(failed_assertion "$dir/bmc")
    summary="prove $proof_result (${proof_time} s), bmc $search_result (${search_time} s)"
    if [ "$proof_result" != PASS ] && [ "$proof_result" != ERROR ] && [ "$search_result" = FAIL ] \
       && grep -q 'assert (original_' <<< "$caught"; then
      echo "PASS          selftest $proof miter, $summary, fails at $caught"
    else
      echo "FAIL          selftest $proof miter, $summary, ${caught:-no counterexample}, see $dir"
      status=1
    fi
  done
  exit "$status"
fi

# SUPPORTING PROOFS
declare -A support_result
# The readout's lane 1 proof compares the readout with an unchanged copy
# of itself.
export MUTANT_SOURCE=$out/support/src/emr_readout_mutant.sv
if ! plant "$MUTANT_SOURCE" emr_readout.sv "" 0 0; then
  echo "FAIL          support readout_lane1, copy not written, see $out/support/src"
  status=1
fi
for support in store_reset registers_reset readout_reset sequencer_schedule lane_reads lane_pair readout_lane1; do
  run_proof "$out/support/$support" "formal/mutants/$support.sby" ""
  read -r result seconds < "$out/support/$support/verdict"
  support_result[$support]=$result
  echo "$(printf '%-13s' "$result") support $support (${seconds} s)"
done

# EQUIVALENCE
for n in "${!names[@]}"; do
  name=${names[$n]}
  label=${labels[$n]}
  dir=$out/$name
  rm -rf "$dir"
  if ! plant_mutant "$name" "$dir" mutant; then
    echo "FAIL          $label, mutant not planted, see $dir/src"
    status=1
    continue
  fi
  run_proof "$dir/prove" "formal/mutants/${proofs[$n]}.sby" prove
  read -r result seconds < "$dir/prove/verdict"
  unproved=
  for support in ${supports[$n]}; do
    [ "${support_result[$support]}" = PASS ] || unproved="$unproved $support"
  done
  if [ "$result" = PASS ] && [ -n "${gaps[$n]}" ]; then
    echo "FAIL          $label, not decided, miter passes (${seconds} s) but ${gaps[$n]}"
    status=1
  elif [ "$result" = PASS ] && [ -z "$unproved" ]; then
    echo "PASS          $label, equivalent (${seconds} s)"
  elif [ "$result" = PASS ]; then
    echo "FAIL          $label, miter passes but its assumptions are not proved:$unproved"
    status=1
  else
    caught=$(failed_assertion "$dir/prove")
    echo "FAIL          $label, miter $result (${seconds} s)${caught:+, fails at $caught}, see $dir/prove.log"
    status=1
  fi
done
exit "$status"
