#!/usr/bin/env python3
"""Census of the cells that each back-end stage adds to noc_tile or noc_cluster, by class, place and purpose."""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "flow" / "scripts" / "cell_census.tcl"
SESSION_SECONDS = 600
SIDES = ("north", "south", "east", "west")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Logic classes by instance name, first match wins. The names are those that OpenROAD and the flow's scripts give.
NAME_CLASSES = [
    (re.compile(r"^hold\d+$|^eco_hold_\d+$"), "hold buffer"),
    (re.compile(r"^(rebuffer|split)\d+$"), "setup repair buffer"),
    (re.compile(r"^(clone|gate_clone)\d+$"), "setup repair clone"),
    (re.compile(r"^(input|output)\d+$|^input_scan_in_8$"), "port buffer"),
    (re.compile(r"^place\d+$"), "placement repair buffer"),
    (re.compile(r"^(load_slew|wire|max_length|max_cap|fanout)\d+$"), "electrical repair buffer"),
    (re.compile(r"_tree_\d+_\d+$"), "reset tree buffer"),
    (re.compile(r"^u_scan_lockup_"), "scan lockup latch"),
]
CLOCK_SCRIPT_NAMES = re.compile(r"^(clk_port_buffer|request_clock_|clock_balance_|clk_spine_|clk_registers_)")
CLOCK_TOOL_NAMES = re.compile(r"^(clkbuf_|delaybuf_|clkload)")

PHYSICAL_CLASSES = ("tap", "endcap", "fill", "decap", "antenna diode")
LOGIC_CLASSES = ("synthesized logic", "tie cell", "clock gate", "clock tree buffer (CTS)", "clock tree dummy load",
                 "clock buffer (flow script)", "clock net repair", "port buffer", "placement repair buffer",
                 "electrical repair buffer", "reset tree buffer", "setup repair buffer", "setup repair clone",
                 "hold buffer", "scan lockup latch")

# Counts that the stage logs give, by message
LOG_COUNTS = [
    ("buffers removed", r"RSZ-00(?:26|59)\] Removed (\d+) buffers"),
    ("input port buffers", r"RSZ-0027\] Inserted (\d+)"),
    ("output port buffers", r"RSZ-0028\] Inserted (\d+)"),
    ("electrical repair buffers", r"RSZ-0038\] Inserted (\d+) buffers"),
    ("electrical repair resizes", r"RSZ-0039\] Resized (\d+)"),
    ("setup repair buffers", r"RSZ-0040\] Inserted (\d+) buffers"),
    ("setup repair clones", r"RSZ-0049\] Cloned (\d+)"),
    ("setup repair resizes", r"RSZ-0051\] Resized (\d+)"),
    ("hold buffers", r"RSZ-0032\] Inserted (\d+) hold buffers"),
    ("clock tree buffers", r"CTS-0018\]\s+Created (\d+) clock buffers"),
    ("antenna diodes", r"Inserted (\d+) diodes"),
    ("fill and decap", r"DPL-0001\] Placed (\d+) filler"),
    ("reset tree buffers", r"tree level \d+: (\d+) buffers"),
    ("register leaf buffers", r"^(\d+) register leaves delayed"),
    ("request clock buffers", r"on (\d+) delayed clock nets"),
    ("spine buffers", r"clk spine of (\d+) buffers"),
    ("register chain buffers", r"^(\d+) buffers in the register chains"),
    ("lockup latches", r"(\d+) lockup latches and"),
    ("repeaters removed between copies", r"^(\d+) repeaters removed"),
    ("ECO cells made SLVT", r"(\d+) cells made SLVT"),
    ("ECO request clock buffers made SLVT", r"^(\d+) request clock buffers"),
    ("ECO flops made RVT", r"^(\d+) flops made RVT"),
    ("ECO swaps", r"^(\d+) swaps written"),
]
LOG_FIGURES = re.compile(r"^(repaired tree|clock tree|global route|repaired global route|final|routed|after the swaps)"
                         r": .*cells")


class Design:
    """One stage database as the census table gives it."""

    def __init__(self, path):
        self.insts = {}
        self.pins = collections.defaultdict(list)
        self.net_pins = collections.defaultdict(list)
        self.ports = {}
        ended = False
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "inst":
                    name, master, master_type, source, status = fields[1:6]
                    box = tuple(float(value) for value in fields[6:10])
                    self.insts[name] = {"master": master, "type": master_type, "source": source,
                                        "status": status, "box": box}
                elif kind == "pin":
                    inst, pin, direction, net = fields[1:5]
                    self.pins[inst].append((pin, direction, net))
                    self.net_pins[net].append((inst, pin, direction))
                elif kind == "port":
                    name, direction, net = fields[1:4]
                    box = tuple(float(value) for value in fields[4:8])
                    self.ports[name] = {"direction": direction, "net": net, "box": box}
                    self.net_pins[net].append(("", name, "PORT_" + direction))
                elif kind in ("die", "core"):
                    setattr(self, kind, tuple(float(value) for value in fields[1:5]))
                elif kind == "design":
                    self.name = fields[1]
                elif kind == "end":
                    ended = True
                else:
                    raise SystemExit(f"{path}: unknown line {line.strip()}")
        if not ended:
            raise SystemExit(f"{path}: census table is incomplete")

    def master(self, inst):
        return self.insts[inst]["master"]

    def is_sequential(self, inst):
        return bool(SEQUENTIAL.match(self.master(inst)))

    def is_block(self, inst):
        return self.insts[inst]["type"] == "BLOCK"

    def is_repeater(self, inst):
        master = self.master(inst)
        return bool(BUFFER.match(master) or INVERTER.match(master))

    def output_net(self, inst):
        for pin, direction, net in self.pins[inst]:
            if direction == "OUTPUT":
                return net
        return None

    def input_nets(self, inst):
        return [net for pin, direction, net in self.pins[inst] if direction == "INPUT"]

    def driver(self, net):
        for inst, pin, direction in self.net_pins[net]:
            if direction in ("OUTPUT", "PORT_INPUT") or (direction == "INOUT" and inst):
                return inst, pin, direction
        return None

    def loads(self, net):
        return [(inst, pin, direction) for inst, pin, direction in self.net_pins[net]
                if direction in ("INPUT", "PORT_OUTPUT")]

    def centre(self, inst):
        x0, y0, x1, y1 = self.insts[inst]["box"]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def clock_network(self):
        """Cells driven by a clock port through repeaters and clock gates, and the gates themselves."""
        cells = set()
        pending = [port["net"] for name, port in self.ports.items()
                   if port["direction"] == "INPUT" and name in ("clk", "fclk")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin, direction in self.loads(net):
                if not inst or self.is_block(inst):
                    continue
                master = self.master(inst)
                if self.is_repeater(inst) or (master.startswith("ICG") and pin == "CLK"):
                    cells.add(inst)
                    output = self.output_net(inst)
                    if output:
                        pending.append(output)
        return cells


def plain(name):
    return name.replace("\\", "")


def classify(design, inst, clock_cells):
    record = design.insts[inst]
    master, master_type = record["master"], record["type"]
    if master_type == "BLOCK":
        return "tile copy"
    if master_type in ("CORE_WELLTAP", "ENDCAP") or master.startswith("TAPCELL"):
        return "endcap" if inst.startswith("PHY_") else "tap"
    if master.startswith("DECAP"):
        return "decap"
    if master_type == "CORE_SPACER" or master.startswith("FILLER"):
        return "fill"
    if master_type == "CORE_ANTENNACELL" or re.match(r"^(DIODE|ANTENNA)", master):
        return "antenna diode"
    if master.startswith("TIE"):
        return "tie cell"
    if master.startswith("ICG"):
        return "clock gate"
    if inst in clock_cells or CLOCK_TOOL_NAMES.match(inst) or CLOCK_SCRIPT_NAMES.match(inst):
        if CLOCK_SCRIPT_NAMES.match(inst):
            return "clock buffer (flow script)"
        if inst.startswith("clkload"):
            return "clock tree dummy load"
        if CLOCK_TOOL_NAMES.match(inst):
            return "clock tree buffer (CTS)"
        return "clock net repair"
    for pattern, name in NAME_CLASSES:
        if pattern.search(inst):
            return name
    if record["source"] == "NONE":
        return "synthesized logic"
    return "unknown"


def port_group(level, name):
    name = plain(name)
    if level == "tile":
        rules = [(r"^(north|south|east|west)_", None), (r"^cfg_", "configuration"), (r"^tile_(row|column)", "straps"),
                 (r"^scan_en$", "scan_en"), (r"^scan_in", "scan_in"), (r"^scan_out", "scan_out"),
                 (r"^test_mode$", "test_mode"), (r"^frame_start$", "frame_start"), (r"^rst_n$", "rst_n"),
                 (r"^clk$", "clk")]
    else:
        rules = [(r"^col_(north|south)_", None), (r"^cross_", "cross link"), (r"^endpoint_", "endpoint link"),
                 (r"^ahb_", "AHB-Lite"), (r"^cluster_(row|column)", "straps"), (r"^scan_en$", "scan_en"),
                 (r"^scan_in", "scan_in"), (r"^scan_out", "scan_out"), (r"^test_mode$", "test_mode"),
                 (r"^(core|fabric)_rst_n$", "reset"), (r"^frame_start$", "frame_start"), (r"^f?clk$", "clock")]
    for pattern, group in rules:
        found = re.match(pattern, name)
        if found:
            return group or f"{found.group(1)} link"
    return "other port"


def module_of(level, inst):
    name = plain(inst)
    if level == "tile":
        found = re.match(r"^g_input\[(\d)\]", name)
        if found:
            return f"input {SIDES[int(found.group(1))]}"
        found = re.match(r"^u_crossbar\.g_output\[(\d)\]", name)
        if found:
            return f"crossbar output {SIDES[int(found.group(1))]}"
        found = re.match(r"^g_output\[(\d)\]\.g_channel\[\d\]\.u_credit", name)
        if found:
            return f"credit counter {SIDES[int(found.group(1))]}"
        found = re.match(r"^u_(crossbar|allocator|slot_table|token_buckets|config|age_order)\.", name)
        if found:
            return found.group(1).replace("_", " ")
        return "tile top"
    found = re.match(r"^u_tile_(\d)$", name)
    if found:
        return f"copy {found.group(1)}"
    found = re.match(r"^g_tile\[(\d)\]", name)
    if found:
        return f"link registers of copy {found.group(1)}"
    found = re.match(r"^u_(north|south)_register", name)
    if found:
        return f"{found.group(1)} column registers"
    found = re.match(r"^g_config_bus\[(\d)\]", name)
    if found:
        return f"configuration bus {found.group(1)}"
    found = re.match(r"^u_(reset|ahb_slave|crossing_core|crossing_fabric|scan_lockup)", name)
    if found:
        return found.group(1).replace("_", " ")
    return "cluster top"


class Layout:
    """Where a cell sits: by edge band in the tile, by strip in the cluster."""

    def __init__(self, level, design):
        self.level = level
        self.die = design.die
        if level == "cluster":
            copies = sorted((design.insts[name]["box"], name) for name in design.insts if design.is_block(name))
            if len(copies) != 8:
                raise SystemExit(f"found {len(copies)} tile copies in the cluster, expected 8")
            self.copies = [(box, name) for box, name in copies]
            self.west = min(box[0] for box, name in copies)
            self.east = max(box[2] for box, name in copies)
            self.bottom = min(box[1] for box, name in copies)
            self.top = max(box[3] for box, name in copies)

    def regions(self):
        if self.level == "tile":
            return ["north edge", "south edge", "east edge", "west edge", "centre"]
        return ["west strip", "east strip", "north end strip", "south end strip", "channel", "over a copy"]

    def region(self, x, y):
        if self.level == "tile":
            x0, y0, x1, y1 = self.die
            band = (x1 - x0) / 4
            distances = {"north": y1 - y, "south": y - y0, "east": x1 - x, "west": x - x0}
            side = min(distances, key=distances.get)
            return f"{side} edge" if distances[side] < band else "centre"
        if y > self.top:
            return "north end strip"
        if y < self.bottom:
            return "south end strip"
        if x < self.west:
            return "west strip"
        if x > self.east:
            return "east strip"
        for box, name in self.copies:
            if box[1] <= y <= box[3]:
                return "over a copy"
        return "channel"

    def beside(self, y):
        """The copy nearest in height, in the cluster."""
        nearest = min(self.copies, key=lambda copy: abs((copy[0][1] + copy[0][3]) / 2 - y))
        return plain(nearest[1])


def forward_registers(design, net, limit=400, depth=8):
    """Register pins, copy pins and output ports that a net reaches through logic, nearest first."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for inst, pin, direction in design.loads(current):
                if direction == "PORT_OUTPUT":
                    found.append(("port", pin, ""))
                elif design.is_block(inst):
                    found.append(("copy", inst, pin))
                elif design.is_sequential(inst):
                    found.append(("register", inst, pin))
                else:
                    output = design.output_net(inst)
                    if output:
                        following.append(output)
            if len(found) >= limit:
                return found
        if found:
            return found
        frontier = following
    return found


def end_module(level, end):
    kind, name, pin = end
    if kind == "port":
        return f"port {port_group(level, name)}"
    if kind == "copy":
        return f"copy {port_group('tile', pin)} pins"
    return module_of(level, name)


def buffer_root(design, inst):
    """The driver ahead of a cell's chain of buffers and inverters: a port, a register or copy pin, or a logic cell."""
    current = inst
    for _ in range(200):
        nets = design.input_nets(current)
        if not nets:
            return ("none", current, "")
        driver = design.driver(nets[0])
        if driver is None:
            return ("none", current, "")
        driver_inst, pin, direction = driver
        if direction == "PORT_INPUT":
            return ("port", pin, "")
        if design.is_block(driver_inst):
            return ("copy", driver_inst, pin)
        if design.is_sequential(driver_inst):
            return ("register", driver_inst, pin)
        if not design.is_repeater(driver_inst):
            return ("logic", driver_inst, pin)
        current = driver_inst
    return ("none", current, "")


def buffer_ends(design, inst):
    """The pins at the end of a cell's chain of buffers."""
    ends = []
    pending = [design.output_net(inst)]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin, direction in design.loads(net):
            if direction == "PORT_OUTPUT":
                ends.append(("port", pin, ""))
            elif design.is_block(load):
                ends.append(("copy", load, pin))
            elif design.is_sequential(load):
                ends.append(("register", load, pin))
            elif BUFFER.match(design.master(load)):
                pending.append(design.output_net(load))
            else:
                ends.append(("logic", load, pin))
    return ends


def describe_root(level, root):
    kind, name, pin = root
    if kind == "port":
        return f"port {port_group(level, name)}"
    if kind == "copy":
        return f"copy output {port_group('tile', pin)}"
    if kind == "register":
        return "lockup latch" if name.startswith("u_scan_lockup") else f"register {pin}"
    return kind


def describe_end(level, end):
    kind, name, pin = end
    if kind == "port":
        return f"output port {port_group(level, name)}"
    if kind == "copy":
        return f"copy input {port_group('tile', pin)}"
    if kind == "register":
        return "lockup latch D" if name.startswith("u_scan_lockup") else f"register {pin}"
    return "logic"


def hold_purpose(level, design, inst):
    """The constraint a hold buffer serves, from the chain's driver and ends."""
    root = buffer_root(design, inst)
    ends = buffer_ends(design, inst)
    source = describe_root(level, root)
    sinks = sorted({describe_end(level, end) for end in ends})
    if any(end[0] == "logic" for end in ends):
        reached = forward_registers(design, design.output_net(inst))
        sinks = sorted({describe_end(level, end) for end in reached} | {"via logic"})
    sink_text = ", ".join(sinks) if sinks else "nothing"
    if root[0] == "logic":
        starts = backward_starts(level, design, root[1])
        source = "logic from " + (", ".join(starts) if starts else "nothing")
    return source, sink_text, root, ends


def backward_starts(level, design, inst, depth=6, limit=40):
    """Kinds of startpoints in the fan-in cone of a logic cell."""
    starts = set()
    frontier = [inst]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for net in design.input_nets(current):
                driver = design.driver(net)
                if driver is None:
                    continue
                driver_inst, pin, direction = driver
                if direction == "PORT_INPUT":
                    starts.add(f"port {port_group(level, pin)}")
                elif design.is_block(driver_inst):
                    starts.add(f"copy output {port_group('tile', pin)}")
                elif design.is_sequential(driver_inst):
                    starts.add("registers")
                elif not design.master(driver_inst).startswith("TIE"):
                    following.append(driver_inst)
        if len(starts) >= limit or not following:
            break
        frontier = following
    return sorted(starts)


def static_root(level, design, inst):
    """The static or test port whose net a repeater chain carries, if any."""
    root = buffer_root(design, inst)
    if root[0] == "port":
        group = port_group(level, root[1])
        if group in ("scan_en", "test_mode", "straps", "rst_n", "reset"):
            return group
    return None


def signoff_view(level, source):
    """How sign-off treats the paths from a hold chain's driver."""
    if source in ("port scan_en", "port test_mode"):
        return "constant"
    if level == "cluster" and source in ("port straps", "port reset"):
        return "no hold check"
    return "timed"


def flavour_base(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def dump(database, path):
    if not Path(database).is_file():
        raise SystemExit(f"no database {database}")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(TCL)]
    environment = {"CENSUS_ODB": str(database), "CENSUS_TABLE": str(path)}
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True,
                                text=True, timeout=SESSION_SECONDS)
    except FileNotFoundError:
        raise SystemExit("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise SystemExit(f"reading {database} took over {SESSION_SECONDS} s")
    if result.returncode or "census table of" not in result.stdout:
        raise SystemExit(f"reading {database} failed:\n{result.stdout}{result.stderr}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "cluster"), required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "ODB"), required=True,
                        help="a stage's name and database, in flow order")
    parser.add_argument("--placed", required=True, help="the stage that the growth counts from")
    parser.add_argument("--logs", nargs="*", default=[], help="folders of the stage logs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    names = [name for name, database in arguments.stage]
    if arguments.placed not in names:
        raise SystemExit(f"the placed stage {arguments.placed} is not among the stages")

    # Stage tables
    # A stage written before the one ahead of it comes from an earlier run, and the growth between them would mix
    # two designs.
    written = {}
    for name, database in arguments.stage:
        if not Path(database).is_file():
            raise SystemExit(f"no database {database} for the {name} stage")
        written[name] = Path(database).stat().st_mtime
    for previous, current in zip(names, names[1:]):
        if written[current] < written[previous]:
            raise SystemExit(f"the {current} database is older than the {previous} database, so they come from "
                             f"different runs")
    designs = {}
    for name, database in arguments.stage:
        path = out / f"{name}.table"
        dump(database, path)
        designs[name] = Design(path)
    final_name = names[-1]
    final = designs[final_name]
    layout = Layout(level, final)
    report = [f"Databases ({level})\n"]
    report.append(table([[name, database, time.strftime("%Y-%m-%d %H:%M", time.localtime(written[name]))]
                         for name, database in arguments.stage], ["stage", "database", "written"]))
    report.append("")

    # Classes at every stage
    classes = {}
    for name in names:
        design = designs[name]
        clock_cells = design.clock_network()
        classes[name] = {inst: classify(design, inst, clock_cells) for inst in design.insts}
    unknown = sorted(inst for name in names for inst, kind in classes[name].items() if kind == "unknown")
    counts = {name: collections.Counter(classes[name].values()) for name in names}
    placed = arguments.placed
    rows = []
    for kind in LOGIC_CLASSES + PHYSICAL_CLASSES:
        values = [counts[name][kind] for name in names]
        if any(values):
            rows.append([kind] + values + [f"{counts[final_name][kind] - counts[placed][kind]:+d}"])
    logic = {name: sum(counts[name][kind] for kind in LOGIC_CLASSES) + counts[name]["unknown"] for name in names}
    rows.append(["logic instances"] + [logic[name] for name in names] + [f"{logic[final_name] - logic[placed]:+d}"])
    report.append(f"Instances by class at each stage\n")
    report.append(table(rows, ["class"] + names + [f"{final_name} - {placed}"]))

    # Added and removed between stages
    rows = []
    swaps = []
    for previous, current in zip(names, names[1:]):
        before, after = designs[previous].insts, designs[current].insts
        added = collections.Counter(classes[current][inst] for inst in after if inst not in before)
        removed = collections.Counter(classes[previous][inst] for inst in before if inst not in after)
        swapped = collections.Counter()
        for inst in after:
            if inst in before and before[inst]["master"] != after[inst]["master"]:
                change = "flavour" if flavour_base(before[inst]["master"]) == flavour_base(after[inst]["master"]) \
                    else "size or function"
                swapped[change] += 1
        for kind in sorted(set(added) | set(removed)):
            if kind in PHYSICAL_CLASSES:
                continue
            rows.append([f"{previous} to {current}", kind, added[kind], removed[kind]])
        swaps.append([f"{previous} to {current}", swapped["flavour"], swapped["size or function"]])
    report.append("\nLogic cells added and removed between stages\n")
    report.append(table(rows, ["stages", "class", "added", "removed"]))
    report.append("\nMaster changes between stages\n")
    report.append(table(swaps, ["stages", "flavour swaps", "size or function changes"]))

    # Added since placement, by region
    added = [inst for inst in final.insts if inst not in designs[placed].insts
             and classes[final_name][inst] not in PHYSICAL_CLASSES]
    first_stage = {}
    for inst in added:
        first_stage[inst] = next(name for name in names if inst in designs[name].insts)
    regions = {}
    for inst in added:
        x, y = final.centre(inst)
        regions[inst] = layout.region(x, y)
    region_names = layout.regions()
    by_class = collections.defaultdict(collections.Counter)
    for inst in added:
        by_class[classes[final_name][inst]][regions[inst]] += 1
    rows = [[kind] + [by_class[kind][region] for region in region_names] + [sum(by_class[kind].values())]
            for kind in LOGIC_CLASSES + ("unknown",) if by_class[kind]]
    rows.append(["all"] + [sum(by_class[kind][region] for kind in by_class) for region in region_names] +
                [len(added)])
    report.append(f"\nLogic cells in {final_name} that {placed} did not have, by region\n")
    report.append(table(rows, ["class"] + region_names + ["all"]))

    if level == "cluster":
        beside = collections.defaultdict(collections.Counter)
        for inst in added:
            x, y = final.centre(inst)
            beside[classes[final_name][inst]][layout.beside(y)] += 1
        copies = sorted({copy for counter in beside.values() for copy in counter})
        rows = [[kind] + [beside[kind][copy] for copy in copies] for kind in LOGIC_CLASSES if beside[kind]]
        report.append(f"\nThe same cells by the copy nearest in height\n")
        report.append(table(rows, ["class"] + copies))

    # Which registers the added cells serve
    served = collections.defaultdict(collections.Counter)
    for inst in added:
        kind = classes[final_name][inst]
        if kind in ("tie cell", "clock gate"):
            continue
        reached = forward_registers(final, final.output_net(inst)) if final.output_net(inst) else []
        modules = collections.Counter(end_module(level, end) for end in reached)
        served[kind][modules.most_common(1)[0][0] if modules else "nothing"] += 1
    module_names = sorted({module for counter in served.values() for module in counter})
    rows = [[module] + [served[kind][module] for kind in LOGIC_CLASSES if served[kind]] for module in module_names]
    report.append(f"\nAdded cells by the module of most of the registers they reach first\n")
    report.append(table(rows, ["module"] + [kind for kind in LOGIC_CLASSES if served[kind]]))

    # Hold buffers
    later = names[names.index(placed):]
    holds = [inst for inst in final.insts if classes[final_name][inst] == "hold buffer"]
    purposes = collections.defaultdict(lambda: {"stages": collections.Counter(), "regions": collections.Counter(),
                                                "chains": 0})
    lines = []
    for inst in holds:
        source, sinks, root, ends = hold_purpose(level, final, inst)
        # A chain is counted once, at the buffer nearest its driver.
        driver = final.driver(final.input_nets(inst)[0]) if final.input_nets(inst) else None
        head = not (driver and driver[0] and classes[final_name].get(driver[0]) == "hold buffer")
        x, y = final.centre(inst)
        purpose = purposes[(source, sinks)]
        purpose["stages"][first_stage.get(inst, placed)] += 1
        purpose["regions"][layout.region(x, y)] += 1
        purpose["chains"] += head
        lines.append([inst, final.master(inst), first_stage.get(inst, placed), source, sinks, layout.region(x, y),
                      f"{x:.2f}", f"{y:.2f}", int(head)])
    rows = []
    for (source, sinks), purpose in sorted(purposes.items(), key=lambda item: -sum(item[1]["stages"].values())):
        rows.append([source, sinks, signoff_view(level, source)] + [purpose["stages"][name] for name in later] +
                    [purpose["chains"], ", ".join(f"{region} {number}" for region, number in
                                                  purpose["regions"].most_common(3))])
    chains = sum(purpose["chains"] for purpose in purposes.values())
    report.append(f"\nHold buffers in {final_name}: {len(holds)} in {chains} chains, by the driver ahead of the chain "
                  f"and the pins after it, with the stage that added them\n")
    report.append(table(rows, ["driver", "ends", "sign-off"] + later + ["chains", "regions"]))
    with open(out / "hold_buffers.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["instance", "master", "stage", "driver", "ends", "region", "x_um", "y_um", "chain_head"])
        writer.writerows(lines)

    # Repair and port buffers by the net they carry
    carried = collections.Counter()
    for inst in final.insts:
        kind = classes[final_name][inst]
        if kind not in ("port buffer", "placement repair buffer", "electrical repair buffer", "reset tree buffer",
                        "setup repair buffer", "setup repair clone"):
            continue
        source = describe_root(level, buffer_root(final, inst))
        reached = forward_registers(final, final.output_net(inst)) if final.output_net(inst) else []
        modules = collections.Counter(end_module(level, end) for end in reached)
        carried[(kind, source, modules.most_common(1)[0][0] if modules else "nothing")] += 1
    rows = [[kind, source, module, count] for (kind, source, module), count in carried.most_common(40)]
    report.append(f"\nPort, placement, electrical and setup repair buffers in {final_name} by the driver ahead of "
                  f"them and the module they reach (the 40 largest groups)\n")
    report.append(table(rows, ["class", "driver", "reaches", "buffers"]))

    # Repeaters on static and test nets
    static = collections.defaultdict(collections.Counter)
    for inst in final.insts:
        kind = classes[final_name][inst]
        if kind in PHYSICAL_CLASSES or kind in ("synthesized logic", "tie cell", "tile copy") or \
                not final.is_repeater(inst):
            continue
        group = static_root(level, final, inst)
        if group:
            stage = next(name for name in names if inst in designs[name].insts)
            static[(group, kind)][stage] += 1
    rows = [[group, kind] + [static[(group, kind)][name] for name in names] + [sum(static[(group, kind)].values())]
            for group, kind in sorted(static)]
    report.append(f"\nRepeaters in {final_name} on the nets of static and test ports, by the stage that added them\n")
    report.append(table(rows, ["port", "class"] + names + ["all"]) if rows else "none")

    # Master changes from placement to the end, by class
    changes = collections.defaultdict(collections.Counter)
    start = designs[placed].insts
    for inst, record in final.insts.items():
        if inst in start and start[inst]["master"] != record["master"]:
            change = "flavour" if flavour_base(start[inst]["master"]) == flavour_base(record["master"]) else "size"
            changes[classes[final_name][inst]][change] += 1
    rows = [[kind, changes[kind]["flavour"], changes[kind]["size"]] for kind in LOGIC_CLASSES if changes[kind]]
    report.append(f"\nCells of {placed} whose master differs in {final_name}\n")
    report.append(table(rows, ["class", "flavour swaps", "size or function changes"]) if rows else "none")

    # The stage logs' own counts
    rows = []
    figures = []
    for folder in arguments.logs:
        if not Path(folder).is_dir():
            raise SystemExit(f"no log folder {folder}")
        for path in sorted(Path(folder).glob("*.log")):
            totals = collections.Counter()
            for line in path.read_text(errors="replace").splitlines():
                line = line.strip()
                for message, pattern in LOG_COUNTS:
                    found = re.search(pattern, line)
                    if found:
                        totals[message] += int(found.group(1))
                if LOG_FIGURES.match(line):
                    figures.append(f"{path.name}: {line}")
            written = time.strftime("%H:%M", time.localtime(path.stat().st_mtime))
            rows += [[path.name, written, message, totals[message]] for message, pattern in LOG_COUNTS
                     if message in totals]
    report.append("\nCounts in the stage logs\n")
    report.append(table(rows, ["log", "written", "message", "count"]) if rows else "no counts found in the logs")
    report.append("\n" + "\n".join(figures))

    # Every added cell, for inspection
    with open(out / "added_cells.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["instance", "master", "class", "stage", "region", "x_um", "y_um"])
        for inst in sorted(added):
            x, y = final.centre(inst)
            writer.writerow([inst, final.master(inst), classes[final_name][inst], first_stage[inst], regions[inst],
                             f"{x:.2f}", f"{y:.2f}"])

    text = "\n".join(report) + "\n"
    (out / "census.txt").write_text(text)
    print(text)
    if unknown:
        print(f"{len(unknown)} instances of no known class, such as {', '.join(sorted(set(unknown))[:10])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
