#!/usr/bin/env bash
# AHB access lengths of the cluster bench over clock ratios and phases. Usage: run_access_lengths.sh BUILD_DIR [RTL_DIR]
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
  echo "access lengths FAIL: $*" >&2
  exit 1
}

for tool in verilator make g++ python3 timeout xargs; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -d $rtl ]] || fail "no RTL folder $rtl"
start=$(date +%s)

# Sources and rated clocks from design.json
python3 scripts/bench_env.py "$rtl" "$build/bench.env" || fail "design.json could not be read"
source "$build/bench.env"
[[ " ${tests[*]} " == *" ahb_errors "* ]] || fail "design.json names no ahb_errors run"

# Sweep of clock pairs and fclk phases. The rated pair and the exact three to one pair are swept in 1 ps steps, because
# at three to one the clocks keep their phase and a single phase puts every fclk edge on a clk edge. The other pairs
# drift through many phases within one run, so 10 ps steps are enough.
python3 - "$period_ns" "$fabric_period_ns" > "$build/sweep.txt" <<'PYTHON' || fail "sweep of clock pairs"
import sys

clock = round(float(sys.argv[1]) * 1000)
fabric = round(float(sys.argv[2]) * 1000)
pairs = [(clock, fabric, 1), (clock, 3 * clock, 1)]
pairs += [(slower, fabric, 10) for slower in (clock + 1, 840, 845, 850) if slower > clock]
for clock_ps, fabric_ps, step in dict.fromkeys(pairs):
    for phase in range(0, clock_ps, step):
        print(f"{clock_ps / 1000:.3f} {fabric_ps / 1000:.3f} {phase / 1000:.3f}")
PYTHON
read -r rated_clock rated_fabric _ < "$build/sweep.txt"

# Build. The bench's test process is one coroutine in the largest C++ file, which takes several minutes at -O1, so
# that file alone is compiled at -O0 and the design at -O2. The second make leaves out the precompiled header, which
# holds the first make's -O0.
rm -rf "$build/obj"
echo "access lengths: building $bench_top on $rtl with $(verilator --version)"
timeout 300 verilator --cc --exe --main --timing --timescale "$timescale" --top-module "$bench_top" \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --Mdir "$build/obj" -o bench "${includes[@]}" tb/cells/ICGx1_ASAP7_75t_R.sv "${sources[@]}" \
    > "$build/build.log" 2>&1 || { grep -E "%Error" "$build/build.log" | head -20 >&2; fail "verilator, see $build/build.log"; }
largest=$(ls -S "$build/obj/V${bench_top}"___024root__*.cpp | head -1)
timeout 900 make -C "$build/obj" -f "V$bench_top.mk" OPT_FAST=-O0 "$(basename "${largest%.cpp}").o" \
    >> "$build/build.log" 2>&1 || fail "compile of $(basename "$largest"), see $build/build.log"
timeout 900 make -C "$build/obj" -j 4 -f "V$bench_top.mk" OPT_FAST=-O2 OPT_GLOBAL=-O2 VK_PCH_I_FAST= VK_PCH_I_SLOW= \
    >> "$build/build.log" 2>&1 || fail "compile, see $build/build.log"
built=$(date +%s)

# Runs, four at a time
rm -rf "$build/runs"
mkdir -p "$build/runs"
echo "access lengths: $(wc -l < "$build/sweep.txt") ahb_errors runs"
export bench="$build/obj/bench" runs="$build/runs" seconds
xargs -P 4 -L 1 bash -c '
  log="$runs/$1_$2_$3"
  status=0
  timeout "$seconds" "$bench" +verilator+seed+1 +test=ahb_errors +period_ns="$1" +fabric_period_ns="$2" \
    +fabric_phase_ns="$3" > "$log.log" 2>&1 || status=$?
  echo "$status" > "$log.status"
' run < "$build/sweep.txt" || fail "a run could not be started"
ran=$(date +%s)

# Lengths and checks
table="$build/access_lengths.txt"
status=0
python3 - "$build/sweep.txt" "$build/runs" "$rated_clock" "$rated_fabric" <<'PYTHON' | tee "$table" || status=$?
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sweep = [line.split() for line in Path(sys.argv[1]).read_text().splitlines()]
runs = Path(sys.argv[2])
rated = (sys.argv[3], sys.argv[4])
kinds = {"an idle cycle": "idle", "an OKAY access": "okay"}

header = re.compile(r"run ahb_errors: clk period (\S+) ns, fclk period (\S+) ns and phase (\S+) ns")
summary = re.compile(r"AHB access fclk cycles with the address phase: (\d+) to (\d+) after an idle cycle \((\d+) accesses\), "
                     r"(\d+) to (\d+) after an OKAY access \((\d+)\)")
lengths = re.compile(r"AHB access lengths after (an idle cycle|an OKAY access):((?: \d+:\d+)*)")
length_limit = re.compile(r"BENCH FAIL \d+ AHB accesses after (an idle cycle|an OKAY access) took \d+ to \d+ fclk cycles "
                          r"with their address phase, expected \d+ to \d+")
other = re.compile(r"FIGURE \w+ -?\d+|flits sent \d+, delivered \d+|BENCH PASS|- tb/\S+: Verilog \$finish|"
                   r"- S i m u l a t i o n   R e p o r t: .*|- Verilator: .*")

problems = []
seen = defaultdict(lambda: {"idle": Counter(), "okay": Counter(), "runs": 0, "limit": 0, "phases": defaultdict(set)})
for clock, fabric, phase in sweep:
    name = f"{clock}_{fabric}_{phase}"
    where = f"clk {clock} ns, fclk {fabric} ns, phase {phase} ns"
    log = runs / f"{name}.log"
    status = runs / f"{name}.status"
    if not log.exists() or not status.exists():
        problems.append(f"{where}: no log")
        continue
    code = status.read_text().strip()
    if code == "124":
        problems.append(f"{where}: time-out")
    elif code != "0":
        problems.append(f"{where}: exit status {code}")

    run = {"idle": None, "okay": None}
    figures = None
    result = None
    for line in log.read_text().splitlines():
        if match := header.fullmatch(line):
            if match.groups() != (clock, fabric, phase):
                problems.append(f"{where}: the bench ran at {', '.join(match.groups())}")
        elif match := summary.fullmatch(line):
            figures = [int(value) for value in match.groups()]
        elif match := lengths.fullmatch(line):
            run[kinds[match[1]]] = Counter({int(length): int(count)
                                            for length, count in (pair.split(":") for pair in match[2].split())})
        elif line.startswith("BENCH "):
            result = line
            if other.fullmatch(line) is None and length_limit.fullmatch(line) is None:
                problems.append(f"{where}: {line}")
        elif other.fullmatch(line) is None:
            problems.append(f"{where}: unparsed line: {line}")

    if result is None:
        problems.append(f"{where}: no bench result")
    elif (clock, fabric) == rated and length_limit.fullmatch(result):
        problems.append(f"{where}: {result}")
    if figures is None or not run["idle"] or not run["okay"]:
        problems.append(f"{where}: access lengths missing")
        continue
    for kind, (shortest, longest, count) in (("idle", figures[0:3]), ("okay", figures[3:6])):
        if (min(run[kind]), max(run[kind]), sum(run[kind].values())) != (shortest, longest, count):
            problems.append(f"{where}: the counts after {kind} disagree with the range {shortest} to {longest} ({count})")

    setting = seen[(clock, fabric)]
    setting["runs"] += 1
    setting["limit"] += result is not None and length_limit.fullmatch(result) is not None
    for kind in ("idle", "okay"):
        setting[kind].update(run[kind])
        for length in run[kind]:
            setting["phases"][(kind, length)].add(phase)

# At the rated clocks the Interface (AHB-Lite slave) gives nine cycles after an idle cycle or an ERROR and ten back to
# back. Elsewhere the integration notes (Configuration) bound every access to nine to twelve, and a back-to-back access
# takes one more than the nine at least.
def rules(clock, fabric):
    if (clock, fabric) == rated:
        return {"idle": {9}, "okay": {10}}
    return {"idle": set(range(9, 13)), "okay": set(range(10, 13))}

def counts(counter):
    return ", ".join(f"{length} x{counter[length]}" for length in sorted(counter)) or "none"

breaches = []
print(f"{'clk ns':>7} {'fclk ns':>8} {'runs':>5} {'bench limit':>11}  {'after an idle cycle':<30}  after an OKAY access")
for (clock, fabric), setting in seen.items():
    print(f"{clock:>7} {fabric:>8} {setting['runs']:>5} {setting['limit']:>11}  {counts(setting['idle']):<30}  "
          f"{counts(setting['okay'])}")
    allowed = rules(clock, fabric)
    for kind in ("idle", "okay"):
        for length in sorted(set(setting[kind]) - allowed[kind]):
            phases = sorted(setting["phases"][(kind, length)])
            listed = " ".join(phases[:6]) + (" ..." if len(phases) > 6 else "")
            breaches.append(f"clk {clock} ns, fclk {fabric} ns: {setting[kind][length]} accesses after "
                            f"{'an idle cycle' if kind == 'idle' else 'an OKAY access'} took {length} fclk cycles, "
                            f"allowed {min(allowed[kind])} to {max(allowed[kind])}, in {len(phases)} runs "
                            f"(phase ns {listed})")
for pair in dict.fromkeys((clock, fabric) for clock, fabric, _ in sweep):
    if pair not in seen:
        problems.append(f"clk {pair[0]} ns, fclk {pair[1]} ns: no run gave lengths")

for problem in breaches + problems[:20]:
    print(f"access lengths: {problem}")
if len(problems) > 20:
    print(f"access lengths: {len(problems) - 20} more failed runs")
if breaches or problems:
    print(f"access lengths FAIL: {len(breaches)} length breaches, {len(problems)} problems in {len(sweep)} runs")
    sys.exit(1)
print(f"access lengths PASS: {len(sweep)} runs")
PYTHON
echo "access lengths: build $((built - start)) s, runs $((ran - built)) s"
exit "$status"
