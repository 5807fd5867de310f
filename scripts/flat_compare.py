#!/usr/bin/env python3
"""The worst setup path (SS) and hold path (FF) from one input port of noc_cluster, timed flat and as sign-off times it
(the copies as their timing views), split into the parts that make the two slacks differ.

The parts of a path from an input port into a copy of noc_tile, each in ps:
  reference   the latency of the register that the port's input delay counts from (sign-off's SDC chooses the register
              nearest the mean clock arrival; flat, every copy's registers count towards the mean)
  to driver   from the port to the output of the top's last cell before the copy
  copy        from that output to the copy's register, less the capture clock from the top's last clock cell, with the
              setup or hold time and the uncertainty: the copy's timing view against its flat netlist and wires
  capture     the capture clock from its edge to the output of the top's last clock cell before the copy
The slack is the capture clock's edge plus capture, less reference, the input delay, to driver and copy (for hold,
the other way round), so the parts' differences add up to the slacks' difference.

This is an analysis report: it prints the figures and fails only where a session or its report can't be read.
"""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import MODES, ROOT, SIGNOFF, divider, kit_libraries  # noqa: E402

sys.path.insert(0, str(ROOT / "flow" / "scripts"))
from handoff_model_check import group_of  # noqa: E402

TCL = ROOT / "flow" / "scripts" / "flat_compare.tcl"
SESSION_SECONDS = 3600
CHECKS = {"setup": "SS", "hold": "FF"}
VIEW_ROLES = {"SS": "slow", "FF": "fast"}
COPY = re.compile(r"^(u_tile_\d+)/")
EDGE = re.compile(r"^([v^])$")


def parse(report):
    """The path of an OpenSTA full_clock_expanded report as (launch lines, capture lines, figures)."""
    text = report.read_text()
    if "No paths found" in text or "slack" not in text:
        raise ValueError(f"{report}: no path in the report")
    lines = text.splitlines()
    data, capture, figures, part = [], [], {}, "launch"
    for line in lines:
        words = line.split()
        if not words:
            continue
        marks = [i for i, word in enumerate(words) if EDGE.match(word)]
        if "input external delay" in line:
            figures["input delay"], figures["input time"] = float(words[-6]), float(words[-5])
            part = "data"
            continue
        if line.strip().endswith("data arrival time") and part == "data":
            figures["arrival"] = float(words[0])
            part = "capture"
            continue
        if "clock clk (rise edge)" in line and part == "capture":
            figures["edge"] = float(words[-5])
            continue
        if line.strip().endswith("data required time") and part == "capture":
            figures["required"] = float(words[0])
            part = "end"
            continue
        if "slack" in line:
            figures["slack"] = float(words[0])
            continue
        if marks and part in ("data", "capture"):
            i = marks[-1]
            (data if part == "data" else capture).append((words[i + 1], float(words[i - 1])))
    missing = [name for name in ("input delay", "input time", "arrival", "edge", "required", "slack")
               if name not in figures]
    if missing:
        raise ValueError(f"{report}: no {', '.join(missing)} found")
    return data, capture, figures


def parts(report, check):
    data, capture, figures = parse(report)
    top_data = [(pin, t) for pin, t in data if not COPY.match(pin)]
    top_clock = [(pin, t) for pin, t in capture if not COPY.match(pin)]
    copies = {COPY.match(pin).group(1) for pin, _ in data + capture if COPY.match(pin)}
    if not top_data or not top_clock or len(copies) != 1:
        raise ValueError(f"{report}: the path does not run from the top into one copy ({sorted(copies)})")
    driver, driver_time = top_data[-1]
    clock_cell, clock_time = top_clock[-1]
    reference = figures["input time"] - figures["input delay"]
    copy = (figures["arrival"] - driver_time) - (figures["required"] - clock_time)
    result = {"copy": copies.pop(), "driver": driver, "clock cell": clock_cell, "slack": figures["slack"],
              "reference": reference, "input delay": figures["input delay"],
              "to driver": driver_time - figures["input time"], "copy part": copy,
              "capture": clock_time - figures["edge"], "edge": figures["edge"]}
    sign = 1 if check == "setup" else -1
    rebuilt = sign * (result["edge"] + result["capture"] - reference - figures["input delay"]
                      - result["to driver"] - copy)
    if abs(rebuilt - figures["slack"]) > 0.01:
        raise ValueError(f"{report}: the parts add up to {rebuilt:.3f} ps, the report says {figures['slack']:.3f}")
    return result


def session(level, check, arguments, out_dir, port=None, sdc=None):
    corner = CHECKS[check]
    port = port or arguments.port
    folder = out_dir / (f"ports_{level}_{check}" if port == "all" else f"{level}_{check}")
    folder.mkdir(parents=True, exist_ok=True)
    facts_file = folder / "facts.tsv"
    facts_file.unlink(missing_ok=True)
    for name in ("path.txt", "ports.tsv"):
        (folder / name).unlink(missing_ok=True)
    tile, cluster = Path(arguments.tile), Path(arguments.cluster)
    environment = dict(os.environ, COMPARE_OUT=str(folder), CHECK_FACTS=str(facts_file), COMPARE_LEVEL=level,
                       COMPARE_CHECK=check, COMPARE_PORT=port)
    if level == "flat":
        environment.update(FLAT_LIBS=" ".join(kit_libraries(corner)),
                           FLAT_TILE_NETLIST=str(tile / "layout" / "final.v"),
                           FLAT_CLUSTER_NETLIST=str(cluster / "layout" / "final.v"),
                           FLAT_TILE_SPEF=str(tile / "parasitics" / f"{corner}.spef"),
                           FLAT_CLUSTER_SPEF=str(cluster / "parasitics" / f"{corner}.spef"),
                           FLAT_TILE_DIVIDER=divider(tile / "parasitics" / f"{corner}.spef"),
                           FLAT_CLUSTER_DIVIDER=divider(cluster / "parasitics" / f"{corner}.spef"),
                           FLAT_SDC=str(sdc or MODES["func"]))
        command = ["sta", "-threads", "4", "-no_splash", "-exit", str(TCL)]
    else:
        view = Path(arguments.views) / f"noc_tile_{VIEW_ROLES[corner]}.lib"
        environment.update(COMPARE_LIBS=" ".join(kit_libraries(corner) + [str(view)]),
                           COMPARE_DATABASE=str(cluster / "layout" / "final.odb"),
                           COMPARE_SPEF=str(cluster / "parasitics" / f"{corner}.spef"),
                           COMPARE_DIVIDER=divider(cluster / "parasitics" / f"{corner}.spef"),
                           COMPARE_SDC=str(MODES["func"]))
        command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(TCL)]
    for name in [key for key in environment if key.endswith(("NETLIST", "SPEF", "DATABASE"))]:
        if not Path(environment[name]).is_file():
            raise FileNotFoundError(f"{name} {environment[name]} is missing")
    log = folder / "sta.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{level} {check}: stopped after {SESSION_SECONDS} s, see {log}")
    facts = [line.split("\t") for line in facts_file.read_text().splitlines()] if facts_file.is_file() else []
    if status or not facts or facts[-1][0] != "done":
        raise RuntimeError(f"{level} {check}: the session did not finish (status {status}), see {log}")
    references = {row[1]: row[2] for row in facts if row[0] == "reference"}
    if port == "all":
        return {"references": references, "ports": read_ports(folder / "ports.tsv")}
    result = parts(folder / "path.txt", check)
    result["references"] = references
    result["endpoint"] = next(row[1] for row in facts if row[0] == "endpoint")
    result["mean"] = next(float(row[2]) for row in facts if row[0] == "mean" and row[1] == "clk")
    return result


def read_ports(table):
    """{port: (direction, slack in ps or None where the port is not timed)} from a session's ports.tsv."""
    ports = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("input", "output"):
            raise ValueError(f"{table}: unparsed line {line!r}")
        try:
            slack = float(fields[2])
        except ValueError:
            slack = None
        ports[fields[0]] = (fields[1], slack if slack is not None and abs(slack) < 1e20 else None)
    if not ports:
        raise ValueError(f"{table}: no ports")
    return ports


def pinned_constraints(references, target):
    """The functional SDC with each clock's port budgets counted from the register that sign-off's session chose.

    The SDC still calls at_mean_arrival first and sets its answer aside: the call propagates the clocks and updates the
    timing before the flat session reads its SPEF again, and without that update OpenSTA counts the copies' wire
    capacitance twice.
    """
    text = MODES["func"].read_text()
    for clock, pin in sorted(references.items()):
        call = f"[at_mean_arrival {clock}]"
        if text.count(call) != 1:
            raise ValueError(f"{MODES['func']}: {call} is not there once")
        line = text.rindex("\n", 0, text.index(call)) + 1
        text = (f"{text[:line]}at_mean_arrival {clock}\n"
                f"{text[line:].replace(call, f'[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]', 1)}")
    if "[at_mean_arrival" in text:
        raise ValueError(f"{MODES['func']}: a budget is left that counts from the flat session's own mean arrival")
    header = f"# Written by scripts/flat_compare.py from {MODES['func'].name}, with the registers of sign-off's session"
    target.write_text(f"{header}\n{text}")
    return target


def all_ports(arguments, out_dir):
    """Every port of the cluster, flat against the views, with both sessions counting from sign-off's registers."""
    with ThreadPoolExecutor(max_workers=2) as pool:
        views = {check: pool.submit(session, "views", check, arguments, out_dir, "all") for check in CHECKS}
        views = {check: future.result() for check, future in views.items()}
    sdc = {}
    for check, result in views.items():
        if set(result["references"]) != {"clk", "fclk"}:
            raise ValueError(f"views {check}: sign-off's session chose registers for {sorted(result['references'])}")
        sdc[check] = pinned_constraints(result["references"], out_dir / f"pinned_{check}.sdc")
    with ThreadPoolExecutor(max_workers=2) as pool:
        flat = {check: pool.submit(session, "flat", check, arguments, out_dir, "all", sdc[check])
                for check in CHECKS}
        flat = {check: future.result() for check, future in flat.items()}

    lines = ["Every port of noc_cluster, func mode, flat against the tile views as sign-off times them, both counting",
             "from the registers of sign-off's session. Kinder = views slack less flat slack (positive: the views",
             "read more slack than flat timing).", ""]
    lines.append(f"{'check':6s} {'group':14s} {'ports':>6s} {'one side':>9s} {'kinder >0.01':>13s} "
                 f"{'most kind':>10s}  {'port':28s} {'least kind':>10s}")
    for check, corner in CHECKS.items():
        rows = {}
        for name in sorted(set(flat[check]["ports"]) | set(views[check]["ports"])):
            group = group_of(name) or "other"
            row = rows.setdefault(group, {"ports": 0, "one side": 0, "kinder": 0, "most": None, "least": None})
            flat_slack = flat[check]["ports"].get(name, (None, None))[1]
            views_slack = views[check]["ports"].get(name, (None, None))[1]
            if flat_slack is None and views_slack is None:
                continue
            if flat_slack is None or views_slack is None:
                row["one side"] += 1
                continue
            kinder = views_slack - flat_slack
            row["ports"] += 1
            row["kinder"] += kinder > 0.01
            if row["most"] is None or kinder > row["most"][0]:
                row["most"] = (kinder, name)
            if row["least"] is None or kinder < row["least"][0]:
                row["least"] = (kinder, name)
        for group, row in rows.items():
            if not row["ports"] and not row["one side"]:
                continue
            most, name = row["most"] or (float("nan"), "-")
            least, _ = row["least"] or (float("nan"), "-")
            lines.append(f"{check + ' ' + corner:6s} {group:14s} {row['ports']:6d} {row['one side']:9d} "
                         f"{row['kinder']:13d} {most:10.3f}  {name:28s} {least:10.3f}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--port", default="cross_in_flit[275]",
                        help="input port of noc_cluster, or all for every port's worst slack, flat against the views")
    parser.add_argument("--tile", default=str(SIGNOFF / "noc_tile"), help="sign-off folder of the tile")
    parser.add_argument("--cluster", default=str(SIGNOFF / "noc_cluster"), help="sign-off folder of the top")
    parser.add_argument("--views", default=str(ROOT / "build" / "tile_backend" / "views"),
                        help="the tile's timing views that sign-off reads (signoff/noc_cluster.toml)")
    parser.add_argument("--out", default=str(ROOT / "build" / "own_checks" / "flat_compare"))
    arguments = parser.parse_args()
    start = time.time()
    out_dir = Path(arguments.out).absolute()
    out_dir.mkdir(parents=True, exist_ok=True)

    if arguments.port == "all":
        try:
            lines = all_ports(arguments, out_dir)
        except (OSError, RuntimeError, ValueError) as error:
            print(f"FLAT COMPARE FAIL: {error}")
            return 1
        lines.append(f"flat compare done: 4 sessions, {time.time() - start:.0f} s")
        (out_dir / "ports_summary.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0

    jobs = [(level, check) for check in CHECKS for level in ("flat", "views")]
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = {job: pool.submit(session, *job, arguments, out_dir) for job in jobs}
    results, problems = {}, []
    for job, future in futures.items():
        try:
            results[job] = future.result()
        except (OSError, RuntimeError, ValueError, StopIteration) as error:
            problems.append(f"{job[0]} {job[1]}: {error}")
    if problems:
        for problem in problems:
            print(f"FLAT COMPARE FAIL: {problem}")
        return 1

    lines = [f"Port {arguments.port}, func mode; flat = every copy linked in, views = as sign-off times it", ""]
    for check, corner in CHECKS.items():
        flat, views = results[("flat", check)], results[("views", check)]
        if flat["copy"] != views["copy"]:
            print(f"FLAT COMPARE FAIL: {check}: the flat path enters {flat['copy']}, the views' path {views['copy']}")
            return 1
        sign = 1 if check == "setup" else -1
        lines.append(f"{check} at {corner}, into {flat['copy']}")
        lines.append(f"  flat endpoint   {flat['endpoint']}")
        lines.append(f"  views endpoint  {views['endpoint']}")
        lines.append(f"  mean clk        flat {flat['mean']:.3f}, views {views['mean']:.3f} (early and late halved)")
        lines.append(f"  reference clk   flat {flat['references'].get('clk', '-')}")
        lines.append(f"                  views {views['references'].get('clk', '-')}")
        lines.append(f"  driver          {flat['driver']} (flat), {views['driver']} (views)")
        lines.append(f"  clock cell      {flat['clock cell']} (flat), {views['clock cell']} (views)")
        lines.append(f"  {'part':12s} {'flat':>10s} {'views':>10s} {'slack, flat less views':>24s}")
        total = 0.0
        for name, weight in (("reference", -1), ("to driver", -1), ("copy part", -1), ("capture", 1)):
            effect = sign * weight * (flat[name] - views[name])
            total += effect
            lines.append(f"  {name:12s} {flat[name]:10.3f} {views[name]:10.3f} {effect:24.3f}")
        difference = flat["slack"] - views["slack"]
        lines.append(f"  {'slack':12s} {flat['slack']:10.3f} {views['slack']:10.3f} {difference:24.3f}")
        if abs(total - difference) > 0.01:
            print(f"FLAT COMPARE FAIL: {check}: the parts' differences add up to {total:.3f} ps, the slacks differ by "
                  f"{difference:.3f} ps")
            return 1
        lines.append("")
    lines.append(f"flat compare done: 4 sessions, {time.time() - start:.0f} s")
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
