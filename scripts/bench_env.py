#!/usr/bin/env python3
"""Sources, runs and clock periods of the cluster bench from design.json, as a file of bash assignments."""

import json
import shlex
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bench_env.py RTL_DIR ENV_FILE")

    # A folder other than rtl/ stands in for it, which is how a mutated copy is run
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
    periods = {}
    for port in ("clk", "fclk"):
        period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == port]
        if len(period) != 1:
            sys.exit(f"design.json has no single {port} period")
        periods[port] = period[0]
    includes = [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]

    with open(sys.argv[2], "w") as env:
        env.write(f"sources=({shlex.join(sources)})\n")
        env.write(f"includes=({shlex.join(includes)})\n")
        env.write(f"tests=({shlex.join(tests)})\n")
        env.write(f"bench_top={shlex.quote(bench['top'])}\n")
        env.write(f"timescale={shlex.quote(bench['timescale'])}\n")
        env.write(f"seconds={int(bench['seconds'])}\n")
        env.write(f"period_ns={periods['clk']}\n")
        env.write(f"fabric_period_ns={periods['fclk']}\n")


if __name__ == "__main__":
    main()
