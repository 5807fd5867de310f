#!/usr/bin/env bash
# Cluster bench runs with the configuration port monitor bound in. Usage: run_copy_port_monitor.sh BUILD_DIR [RTL_DIR]
set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: $0 BUILD_DIR [RTL_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$1")
rtl=$(realpath -m "${2:-$root/rtl}")
mkdir -p "$build"
cd "$root"

fail() {
  echo "copy port monitor FAIL: $*" >&2
  exit 1
}

for tool in verilator make g++ python3 timeout awk; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -d $rtl ]] || fail "no RTL folder $rtl"

# Sources, bench, runs and clock period from design.json
python3 scripts/bench_env.py "$rtl" "$build/bench.env" || fail "design.json could not be read"
source "$build/bench.env"

# Build. The kit clock gate is a behavioural model, and the bind file attaches the monitor to noc_tile and
# noc_cluster, so no bench file reaches into the design. The C++ is compiled at -O0 because the bench's test
# process becomes one coroutine of about 240,000 lines, which takes several minutes at -O1, and the runs are short.
rm -rf "$build/obj"
echo "copy port monitor: building $bench_top on $rtl with $(verilator --version)"
if ! timeout 900 verilator --binary -j 4 --timescale "$timescale" --top-module "$bench_top" \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --Mdir "$build/obj" -o bench -CFLAGS -O0 "${includes[@]}" \
    tb/cells/ICGx1_ASAP7_75t_R.sv "${sources[@]}" \
    tb/checks/cluster_copy_port_monitor.sv tb/checks/cluster_copy_port_monitor_bind.sv \
    > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20 >&2 || true
  fail "build, see $build/build.log"
fi

# Runs, one after the other
failed=()
for test in "${tests[@]}"; do
  log="$build/run.$test.log"
  status=0
  start=$(date +%s.%N)
  timeout "$seconds" "$build/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period_ns" > "$log" 2>&1 \
    || status=$?
  elapsed=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  bench=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$log" || true)
  monitor=$(grep -m1 -E "^copy port monitor: (PASS|FAIL), " "$log" || true)
  grep -m3 -E "^copy port monitor: ERROR" "$log" || true
  reasons=()
  if [[ $status -eq 124 ]]; then
    reasons+=("time-out after $seconds s")
  elif [[ $status -ne 0 ]]; then
    reasons+=("exit status $status")
  fi
  if [[ -z $monitor ]]; then
    reasons+=("no monitor summary")
  elif [[ ! $monitor =~ ^copy\ port\ monitor:\ PASS,\ 8\ copies,\ ([0-9]+)\ accesses,\ ([0-9]+)\ OKAY.*\ 0\ errors$ ]]; then
    reasons+=("monitor ${monitor#copy port monitor: }")
  elif [[ ${BASH_REMATCH[1]} -eq 0 || ${BASH_REMATCH[2]} -eq 0 ]]; then
    reasons+=("the monitor saw no access or no OKAY transfer")
  fi
  if [[ -z $bench ]]; then
    reasons+=("no bench result")
  elif [[ $bench != "BENCH PASS" ]]; then
    reasons+=("${bench}")
  fi
  if [[ ${#reasons[@]} -eq 0 ]]; then
    verdict="PASS, ${monitor#copy port monitor: PASS, }"
  else
    printf -v verdict "%s; " "${reasons[@]}"
    verdict="FAIL, ${verdict%; }"
  fi
  echo "$test: $verdict ($elapsed s)"
  [[ $verdict == PASS* ]] || failed+=("$test")
done

if [[ ${#failed[@]} -gt 0 ]]; then
  fail "${#failed[@]} of ${#tests[@]} runs: ${failed[*]}"
fi
echo "copy port monitor PASS: ${#tests[@]} of ${#tests[@]} runs"
