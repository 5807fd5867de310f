#!/usr/bin/env python3
"""The cluster's abstract and timing models read by OpenROAD and OpenSTA, and the tile abstract against the cluster."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import inputs_present, kit_libraries, run_check, verdict  # noqa: E402
from handoff_model_check import model_netlist  # noqa: E402

TCL = Path(__file__).resolve().parent / "handoff_read.tcl"
SESSION_SECONDS = 1800
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
KIT_LEFS = [KIT / "asap7_tech_1x_201209.lef"] + [KIT / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]

# Warnings that the tools give on these files, each with the reason why it does not matter. Any other warning fails.
KNOWN_WARNINGS = [
    (r"(STA-1212\]|Warning 1212:) \S+/platforms/asap7/lib/\S+ line N, timing group from output port",
     "The kit's own Liberty gives a few cells timing groups on output pins, which the timer skips. No hand-off file "
     "is named, and every flow on the kit reads these files alike."),
    (r"(STA-1111\]|Warning 1111:) cell asap7sc7p5t_SIMPLE_\w+_FF_nldm_\w+/\w+_ASAP7_75t_\w+ .* not found in cell "
     r"asap7sc7p5t_SIMPLE_\w+_SS_nldm_\w+/",
     "The kit's fast SIMPLE library is a later release than its slow one and has a few more arcs on its XOR, XNOR and "
     "half-adder cells. These are kit cells, which the cluster's model does not contain."),
]


def run_session(label, tool, environment, out_dir):
    session = out_dir / label
    session.mkdir(parents=True, exist_ok=True)
    facts_file = session / "facts.tsv"
    facts_file.unlink(missing_ok=True)
    log = session / f"{tool}.log"
    command = [tool, "-threads", "4", "-no_splash", "-exit", str(TCL)]
    if tool == "openroad":
        command.insert(1, "-no_init")
    problems = []
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS,
                                    env=dict(os.environ, **environment, CHECK_FACTS=str(facts_file),
                                             READ_OUT=str(session))).returncode
        except subprocess.TimeoutExpired:
            status = None
            problems.append(f"{tool} stopped after {SESSION_SECONDS} s")
    facts = [line.split("\t") for line in facts_file.read_text().splitlines()] if facts_file.is_file() else []
    if status:
        problems.append(f"{tool} exited with status {status}")
    if not facts or facts[-1][0] != "done":
        problems.append(f"{tool} did not finish")
    problems += [fact[1] for fact in facts if fact[0] == "error"]
    warnings = []
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"^(\[ERROR|Error)", line):
            problems.append(line.strip())
        elif re.match(r"^(\[WARNING|Warning)", line):
            warnings.append(line.strip())
    print(f"{label}: {tool} {time.time() - start:.0f} s, {len(warnings)} warnings, log {log}")
    return {"facts": facts, "problems": problems, "warnings": warnings, "folder": session}


def explain(label, warnings, failures):
    """Print the warnings by reason, with a count and the first of each; one without a known reason fails."""
    explained = {}
    unexplained = {}
    for warning in warnings:
        warning = re.sub(r" line \d+,", " line N,", warning)
        reason = next((reason for pattern, reason in KNOWN_WARNINGS if re.search(pattern, warning)), None)
        if reason:
            explained.setdefault(reason, []).append(warning)
        else:
            unexplained.setdefault(warning, 0)
            unexplained[warning] += 1
    for reason, found in explained.items():
        print(f"  {label}: {len(found)} warnings such as: {found[0]}\n      {reason}")
    for warning, count in unexplained.items():
        print(f"  {label}: {warning} ({count} times)\n      NOT EXPLAINED")
        failures.append(f"{label}: warning without a known reason: {warning}")


def liberty_pins(path):
    """Bit names and directions of the pins of the one cell in a Liberty file, whose buses list every bit."""
    return dict(re.findall(r'^\s*pin\("?([\w\[\]]+)"?\) \{\s*direction : (\w+);', path.read_text(), re.M))


def netlist_ports(path):
    text = path.read_text()
    header = re.search(r"module noc_cluster \((.*?)\);(.*?)\n\s*\n", text, re.S)
    ports = {}
    for direction, first, last, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                   header.group(2), re.M):
        if first:
            for index in range(min(int(first), int(last)), max(int(first), int(last)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def master_pins(path):
    pins = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "pin" and words[3] in ("SIGNAL", "CLOCK"):
            pins[words[1]] = words[2].lower()
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster-views", required=True, help="folder of noc_cluster.lef and noc_cluster_CORNER.lib")
    parser.add_argument("--netlist", required=True, help="the cluster's final netlist")
    parser.add_argument("--tile-lef", required=True, help="the tile abstract of the hand-off")
    parser.add_argument("--cluster-odb", required=True, help="the cluster's final database")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = time.time()
    out_dir = Path(arguments.out).absolute()
    out_dir.mkdir(parents=True, exist_ok=True)

    views = Path(arguments.cluster_views).absolute()
    files = {"cluster abstract": views / "noc_cluster.lef", "cluster netlist": Path(arguments.netlist).absolute(),
             "tile abstract": Path(arguments.tile_lef).absolute(),
             "cluster database": Path(arguments.cluster_odb).absolute()}
    for view in CORNERS:
        files[f"cluster model {view}"] = views / f"noc_cluster_{view}.lib"
    for lef in KIT_LEFS:
        files[f"kit {lef.name}"] = lef
    if not inputs_present("READ CHECK", files):
        return 1

    wrapper = out_dir / "cluster_model_top.v"
    try:
        model_netlist(files["cluster netlist"], wrapper)
    except ValueError as error:
        print(f"READ CHECK FAIL: {error}")
        return 1

    chip = {"READ_CORNERS": " ".join(CORNERS), "READ_NETLIST": str(wrapper), "READ_TOP": "cluster_model_top",
            "READ_LEFS": " ".join(str(path) for path in KIT_LEFS + [files["cluster abstract"], files["tile abstract"]]),
            "READ_MASTERS": "noc_cluster noc_tile"}
    for view, corner in CORNERS.items():
        chip[f"READ_LIBS_{view}"] = " ".join(kit_libraries(corner) + [str(files[f"cluster model {view}"])])
    sessions = {
        "openroad": run_session("openroad", "openroad", chip, out_dir),
        "sta": run_session("sta", "sta", chip, out_dir),
        "cluster database": run_session("cluster_database", "openroad",
                                        {"READ_ODB": str(files["cluster database"]), "READ_MASTERS": "noc_tile"},
                                        out_dir),
    }

    failures = []
    print()
    for label, session in sessions.items():
        failures += [f"{label}: {problem}" for problem in session["problems"]]
        explain(label, session["warnings"], failures)
        for fact in session["facts"]:
            if fact[0] in ("instances", "paths", "master"):
                print(f"  {label}: {' '.join(fact)}")

    # One set of pins in the abstract, the models and the netlist
    print()
    reference = netlist_ports(files["cluster netlist"])
    sources = {f"model {view}": liberty_pins(files[f"cluster model {view}"]) for view in CORNERS}
    abstract = sessions["openroad"]["folder"] / "noc_cluster.master"
    if abstract.is_file():
        sources["abstract"] = master_pins(abstract)
    else:
        failures.append("no pins of noc_cluster from the abstract")
    # write_timing_model adds the database's supply ports as plain inputs, which the chip's netlist leaves open.
    supplies = {"VDD", "VSS"}
    for label, pins in sources.items():
        missing = sorted(set(reference) - set(pins))
        extra = sorted(set(pins) - set(reference) - supplies)
        turned = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
        print(f"{label}: {len(pins)} signal pins against {len(reference)} netlist ports, {len(missing)} missing, "
              f"{len(extra)} extra, {len(turned)} of another direction")
        for kind, names in (("missing", missing), ("extra", extra), ("of another direction", turned)):
            if names:
                failures.append(f"{label}: {len(names)} pins {kind}, the first {names[0]}")

    # The abstract's outline is the cluster's die
    die = next((fact[1:] for fact in sessions["cluster database"]["facts"] if fact[0] == "die"), None)
    size = abstract.read_text().splitlines()[0].split()[1:] if abstract.is_file() else None
    print(f"cluster abstract {size} against the die {die}, in database units")
    if not die or size != die:
        failures.append(f"the cluster abstract's size {size} is not the die {die}")

    # The tile abstract of the hand-off is the one that the cluster was placed with
    handoff_tile = sessions["openroad"]["folder"] / "noc_tile.master"
    placed_tile = sessions["cluster database"]["folder"] / "noc_tile.master"
    if handoff_tile.is_file() and placed_tile.is_file():
        # Linked to the tile's model, the database marks the clock pin as a clock, which the abstract leaves a signal.
        handed = set(handoff_tile.read_text().splitlines())
        placed = {line.replace(" INPUT CLOCK ", " INPUT SIGNAL ") for line in placed_tile.read_text().splitlines()}
        print(f"tile abstract: {len(handed)} shapes in the hand-off, {len(placed)} in the cluster's database, "
              f"{len(handed - placed)} and {len(placed - handed)} unmatched")
        if handed != placed:
            first = sorted(handed ^ placed)[0]
            failures.append(f"the tile abstract differs from the tile master of the cluster's database, first at "
                            f"'{first}'")
    else:
        failures.append("no tile master to compare")
    return verdict("READ CHECK", failures, f"{len(sessions)} sessions", start)


if __name__ == "__main__":
    run_check("READ CHECK", main)
