#!/usr/bin/env bash
# Link reset credit timing of the switch tile in Verilator. Usage: run_link_reset.sh BUILD_DIR [RTL_DIR]
# To see it fail, copy rtl/ to DIR/rtl, run patch -p1 -d DIR < tests/cases/link_reset_late_credit.patch (or
# link_reset_early_credit.patch, link_reset_partner_unreset.patch), and pass DIR/rtl as RTL_DIR.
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
  echo "link reset FAIL: $*"
  exit 1
}

for tool in verilator make g++ python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -d $rtl ]] || fail "no RTL folder $rtl"

# RTL sources of design.json, taken from the RTL folder
mapfile -t sources < <(python3 - "$rtl" <<'PYTHON'
import json
import sys
from pathlib import Path

rtl = Path(sys.argv[1])
for pattern in json.loads(Path("design.json").read_text())["files"]:
    matches = sorted(rtl.glob(pattern.removeprefix("rtl/"))) if pattern.startswith("rtl/") else []
    if not matches:
        sys.exit(f"no file in {rtl} for {pattern}")
    print("\n".join(str(path) for path in matches))
PYTHON
)
[[ ${#sources[@]} -gt 0 ]] || fail "no sources from design.json"

# Build, with the kit clock gate's behavioural model
rm -rf "$build/obj"
if ! timeout 300 verilator --binary -j 4 --timescale 1ns/1ps --top-module noc_tile_link_reset_check \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --Mdir "$build/obj" -o bench tb/cells/ICGx1_ASAP7_75t_R.sv "${sources[@]}" tb/checks/noc_tile_link_reset_check.sv \
    > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20 || true
  fail "build, see $build/build.log"
fi

# Run with a fixed seed
log="$build/run.log"
seconds=30
status=0
timeout "$seconds" "$build/obj/bench" +verilator+seed+1 > "$log" 2>&1 || status=$?
grep -E "^(FIGURE|INFO|ERROR) " "$log" || true
result=$(grep -E "^LINK RESET (PASS|FAIL)" "$log" || true)
if [[ $status -eq 124 ]]; then
  fail "time-out after $seconds s"
elif [[ $status -ne 0 ]]; then
  fail "exit status $status, see $log"
elif [[ $(wc -l <<< "$result") -ne 1 || -z $result ]]; then
  fail "no single result line in $log"
elif [[ $result != "LINK RESET PASS"* ]]; then
  fail "${result#LINK RESET FAIL }"
fi
figures=$(grep -c "^FIGURE " "$log" || true)
echo "link reset PASS: ${result#LINK RESET PASS }, $figures figures"
