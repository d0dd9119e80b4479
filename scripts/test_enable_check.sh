#!/usr/bin/env bash
set -u -o pipefail

out=${CHECK_OUT:-build/checks/test_enable}
jobs=${CHECK_JOBS:-4}
mode=${1:-check}
case $mode in
  check | --selftest) ;;
  *) echo "usage: test_enable_check.sh [--selftest]"; exit 2 ;;
esac
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "MISS: PDK_ROOT is not set, so the SRAM models cannot be found"
  echo "TEST ENABLE FAIL"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(scripts/scan_shift_gate.v scripts/tie_cells.v "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
bench=(scripts/test_enable_monitor.sv scripts/test_enable_tb.sv)

# Builds and runs the bench on the RTL in folder $2, working in folder $1,
# and prints MISS lines and one verdict line
check_rtl() {
  local dir=$1
  local rtl_dir=$2
  local misses=0

  miss() {
    echo "MISS: $*"
    misses=$((misses + 1))
  }

  rm -rf "$dir/obj" "$dir/elaborate"
  mkdir -p "$dir/obj" "$dir/elaborate"
  rm -f "$dir/gates.txt" "$dir/build.log" "$dir/run.log" "$dir/elaborate.log"

  # SOURCES
  local files
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  if [ "${#files[@]}" -eq 0 ] || [ -z "${files[0]}" ]; then
    miss "design.json gives no RTL files"
    echo "TEST ENABLE FAIL"
    return 1
  fi
  local sources=()
  for file in "${files[@]}"; do
    sources+=("$rtl_dir/$(basename "$file")")
  done
  for file in "${models[@]}" "${sources[@]}" "${bench[@]}"; do
    [ -f "$file" ] || miss "source $file does not exist"
  done
  if [ "$misses" -gt 0 ]; then
    echo "TEST ENABLE FAIL"
    return 1
  fi

  local lint=(-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL)

  # ELABORATED GATES
  # The design alone, without the bench, lists every emr_clock_gate instance.
  if ! verilator --json-only --timing "${lint[@]}" --top-module emr_demod --Mdir "$dir/elaborate" \
    "${models[@]}" "${sources[@]}" > "$dir/elaborate.log" 2>&1; then
    tail -5 "$dir/elaborate.log"
    miss "Verilator could not elaborate emr_demod, see $dir/elaborate.log"
    echo "TEST ENABLE FAIL"
    return 1
  fi
  python3 - "$dir/elaborate/Vemr_demod.tree.json" > "$dir/gates.txt" <<'EOF'
import json
import sys

tree = json.load(open(sys.argv[1]))
modules = {module["addr"]: module for module in tree["modulesp"]}


def instances(node, prefix, found):
    if isinstance(node, list):
        for item in node:
            instances(item, prefix, found)
        return
    if not isinstance(node, dict):
        return
    if node.get("type") == "CELL":
        path = prefix + [node["name"]]
        child = modules[node["modp"]]
        if child["origName"] == "emr_clock_gate":
            found.append(".".join(path))
        else:
            instances(child, path, found)
        return
    if node.get("type") == "GENBLOCK" and node.get("name"):
        prefix = prefix + [node["name"]]
    for key, value in node.items():
        if key != "modp" and isinstance(value, (list, dict)):
            instances(value, prefix, found)


top = [module for module in tree["modulesp"] if module["origName"] == "emr_demod"]
found = []
instances(top[0], [], found)
print("\n".join(sorted(found)))
EOF
  if [ $? -ne 0 ] || [ ! -s "$dir/gates.txt" ]; then
    miss "no emr_clock_gate instance was found in the elaborated design"
    echo "TEST ENABLE FAIL"
    return 1
  fi

  # SIMULATION BUILD
  # Unoptimized C++, since the run is a few hundred cycles and the compile
  # dominates.
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps "${lint[@]}" --x-initial unique --x-assign unique \
    --top-module test_enable_tb --Mdir "$dir/obj" -o test_enable_sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=" \
    "${models[@]}" "${sources[@]}" "${bench[@]}" > "$dir/build.log" 2>&1 \
    || [ ! -x "$dir/obj/test_enable_sim" ]; then
    tail -20 "$dir/build.log"
    miss "Verilator could not build the bench, see $dir/build.log"
    echo "TEST ENABLE FAIL"
    return 1
  fi

  # RUN
  # Flops start at 0. From a random start the covering assertions can fire on
  # the first two core_clk edges, before the reset has passed the synchronizer.
  timeout 60 "$dir/obj/test_enable_sim" +verilator+rand+reset+0 > "$dir/run.log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] || miss "the bench exited with status $status, see $dir/run.log"

  # VERDICT
  # Every line of the run must parse. A gate passes when its output follows
  # its input, and the input follows core_clk or axi_clk, at every sample
  # point and edge with scan_en high.
  python3 - "$dir/run.log" "$dir/gates.txt" <<'EOF'
import re
import sys

gate_line = re.compile(r"GATE (pass|FAIL) (core_clk|axi_clk|none) samples=(\d+) misses=(\d+) edges=(\d+) "
                       r"clock_edges=(\d+) quiet_edges=(\d+) path=test_enable_tb\.dut\.(\S+)\.u_test_enable_monitor$")
edges_line = re.compile(r"CLOCK EDGES core_clk=(\d+) axi_clk=(\d+)$")
verilator_line = re.compile(r"- (S i m u l a t i o n   R e p o r t|Verilator: |scripts/test_enable_tb\.sv:\d+: Verilog \$finish)")

gates = {}
misses = []
done = False
clock_edges = None
for line in open(sys.argv[1], errors="replace").read().splitlines():
    found = gate_line.match(line)
    if found:
        verdict, domain, samples, off, edges, expected, quiet, path = found.groups()
        gates[path] = (verdict, domain, int(samples), int(off), int(edges), int(expected), int(quiet))
    elif edges_line.match(line):
        clock_edges = tuple(int(value) for value in edges_line.match(line).groups())
    elif line == "TEST ENABLE BENCH DONE":
        done = True
    elif not verilator_line.match(line):
        misses.append(f"bench output not understood: {line.strip()[:160]}")

if not done:
    misses.append("the bench did not reach its end")
if clock_edges is None or min(clock_edges) == 0:
    misses.append("the bench counted no clock edges with scan_en high")

elaborated = set(open(sys.argv[2]).read().split())
unmonitored = sorted(elaborated - set(gates))
if unmonitored:
    misses.append(f"{len(unmonitored)} elaborated gates have no monitor, for example {', '.join(unmonitored[:3])}")
for path in sorted(set(gates) - elaborated):
    misses.append(f"monitor at {path}, which is not an elaborated gate")

checked = {"core_clk": 0, "axi_clk": 0}
closed = {"core_clk": 0, "axi_clk": 0}
for path, (verdict, domain, samples, off, edges, expected, quiet) in sorted(gates.items()):
    if domain == "none":
        misses.append(f"gate {path}: its clock input follows neither clock with scan_en high")
        continue
    if verdict == "pass":
        checked[domain] += 1
    else:
        misses.append(f"{domain} gate {path}: output off its clock at {off} of {samples} samples, "
                      f"{edges} of {expected} edges")
    if quiet == 0:
        closed[domain] += 1

for domain in ("core_clk", "axi_clk"):
    total = sum(1 for gate in gates.values() if gate[1] == domain)
    print(f"{domain:9} {total:4} gates, {checked[domain]:4} open with scan_en high, "
          f"{closed[domain]:4} closed with scan_en low")
    if checked[domain] == 0:
        misses.append(f"no {domain} gate was seen open with scan_en high")
    if closed[domain] == 0:
        misses.append(f"no {domain} gate was seen closed with scan_en low, so a closed gate cannot be told apart")

for miss in misses:
    print(f"MISS: {miss}")
total = sum(checked.values())
if misses or total != len(elaborated):
    print(f"TEST ENABLE FAIL, {total} of {len(elaborated)} elaborated gates open with scan_en high")
    sys.exit(1)
print(f"TEST ENABLE PASS, {total} of {len(elaborated)} gates open with scan_en high: "
      f"{checked['core_clk']} core_clk, {checked['axi_clk']} axi_clk")
EOF
  [ $? -eq 0 ] && [ "$misses" -eq 0 ]
}

if [ "$mode" = check ]; then
  check_rtl "$out" rtl | tee "$out/test_enable.txt"
  exit "${PIPESTATUS[0]}"
fi

# SELF-TEST
# A copy of the RTL with the scan_en term of one domain's test enable stuck
# at 0 must fail, on gates of that domain only.
plant() {
  local name=$1
  local domain=$2
  local edit=$3
  local dir=$out/selftest_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i "$edit" "$dir/rtl/emr_demod.sv"
  if cmp -s rtl/emr_demod.sv "$dir/rtl/emr_demod.sv"; then
    echo "selftest: the $name fault changed nothing in emr_demod.sv"
    return 1
  fi
  diff rtl/emr_demod.sv "$dir/rtl/emr_demod.sv" > "$dir/fault.diff"
  if check_rtl "$dir" "$dir/rtl" > "$dir/check.log" 2>&1; then
    echo "selftest: the check passed the $name fault"
    return 1
  fi
  if ! grep -q "^MISS: $domain gate " "$dir/check.log"; then
    tail -8 "$dir/check.log"
    echo "selftest: the check failed on the $name fault, but named no $domain gate"
    return 1
  fi
  if grep "^MISS: " "$dir/check.log" | grep -v -e "^MISS: $domain gate " -e "^MISS: gate .* follows neither clock" \
    -e "^MISS: no $domain gate was seen open"; then
    echo "selftest: the check failed on the $name fault for other reasons, listed above"
    return 1
  fi
  echo "selftest: the $name fault fails $(grep -c "^MISS: $domain gate " "$dir/check.log") $domain gates," \
    "for example $(grep -m1 "^MISS: $domain gate " "$dir/check.log" | cut -d' ' -f4 | tr -d :)"
}

status=0
plant axi_scan_en axi_clk 's/^\(\s*assign axi_gate_open\s*=\s*\)scan_en |/\11'"'"'b0 |/' || status=1
plant core_scan_en core_clk 's/^\(\s*assign core_gate_open\s*=\s*\)scan_en |/\11'"'"'b0 |/' || status=1
if [ "$status" -ne 0 ]; then
  echo "test-enable selftest: FAIL"
  exit 1
fi
echo "test-enable selftest: PASS"
