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

# Sources, bench, runs and clock period from design.json. A second argument stands in for rtl/, which is how a mutated
# copy is run.
python3 - "$rtl" "$build/bench.env" <<'PYTHON' || fail "design.json could not be read"
import json
import shlex
import sys
from pathlib import Path

rtl = Path(sys.argv[1])
design = json.loads(Path("design.json").read_text())
bench = design["bench"]

sources = []
for pattern in design["files"]:
    if not pattern.startswith("rtl/"):
        sys.exit(f"design.json names {pattern} outside rtl/")
    matches = sorted(rtl.glob(pattern[len("rtl/"):]))
    if not matches:
        sys.exit(f"no file in {rtl} for {pattern}")
    sources += [str(path) for path in matches if str(path) not in sources]
for pattern in bench["files"]:
    matches = sorted(Path(".").glob(pattern))
    if not matches:
        sys.exit(f"no bench file for {pattern}")
    sources += [str(path) for path in matches]

tests = [argument.split("=", 1)[1] for argument in bench["plusargs"] if argument.startswith("+test=")]
if not tests:
    sys.exit("design.json names no bench run")
period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
if len(period) != 1:
    sys.exit("design.json has no single clk period")
includes = [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]

with open(sys.argv[2], "w") as env:
    env.write(f"sources=({shlex.join(sources)})\n")
    env.write(f"includes=({shlex.join(includes)})\n")
    env.write(f"tests=({shlex.join(tests)})\n")
    env.write(f"bench_top={shlex.quote(bench['top'])}\n")
    env.write(f"timescale={shlex.quote(bench['timescale'])}\n")
    env.write(f"seconds={int(bench['seconds'])}\n")
    env.write(f"period_ns={period[0]}\n")
PYTHON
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
