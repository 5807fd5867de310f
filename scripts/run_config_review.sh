#!/usr/bin/env bash
# Configuration path review bench in Icarus. Usage: run_config_review.sh BUILD_DIR [RTL_DIR]
set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: $0 BUILD_DIR [RTL_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$1")
rtl=$(realpath -m "${2:-$root/rtl}")
mkdir -p "$build"
cd "$root"

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "config review FAIL: $tool not found" >&2; exit 1; }
done

# Sources, include folders and defines of design.json. A second argument stands in for rtl/, which is how a
# mutated copy is run.
mapfile -t arguments < <(python3 - "$rtl" <<'PYTHON'
import json
import sys
from pathlib import Path

rtl = Path(sys.argv[1])
design = json.loads(Path("design.json").read_text())
files = []
for pattern in design["files"]:
    if not pattern.startswith("rtl/"):
        sys.exit(f"design.json names {pattern} outside rtl/")
    matches = sorted(rtl.glob(pattern[len("rtl/"):]))
    if not matches:
        sys.exit(f"no file in {rtl} for {pattern}")
    for path in matches:
        if str(path) not in files:
            files.append(str(path))
for folder in design.get("inc", []):
    print(f"-I{folder}")
for define in design.get("defines", []):
    print(f"-D{define}")
print("\n".join(files))
PYTHON
)
[[ ${#arguments[@]} -gt 0 ]] || { echo "config review FAIL: no sources from design.json" >&2; exit 1; }

# The kit clock gate is a behavioural model for simulation
if ! iverilog -g2012 -o "$build/config_review.vvp" tb/cells/ICGx1_ASAP7_75t_R.sv "${arguments[@]}" \
    tb/cluster_config_review_tb.sv > "$build/config_review_compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/config_review_compile.log" >&2 || true
  echo "config review FAIL: compile" >&2
  exit 1
fi

status=0
# The twelve cases ran past 300 s beside other jobs
timeout 900 vvp -n "$build/config_review.vvp" > "$build/config_review.log" 2>&1 || status=$?
grep -E "^config-review:|^REVIEW|^FIGURE|^NOTE|^EXAMPLE" "$build/config_review.log" || true
if [[ $status -ne 0 ]]; then
  echo "config review FAIL: simulator exit status $status" >&2
  exit 1
fi

# Every case must report, and every case must pass
cases=$(grep -c "^config-review:C[0-9]* " "$build/config_review.log" || true)
passed=$(grep -c "^config-review:C[0-9]* PASS$" "$build/config_review.log" || true)
if [[ $cases -ne 12 || $passed -ne 12 ]] || ! grep -q "^REVIEW PASS" "$build/config_review.log"; then
  echo "config review FAIL: $passed of 12 cases passed, $cases reported" >&2
  exit 1
fi
echo "config review PASS: 12 of 12 cases"
