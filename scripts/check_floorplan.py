#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
UTILIZATION = 52.0
# Port buffers and repair may add up to ten points to the starting utilization
PLACED_UTILIZATION_MAX = 62.0
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6"]
GRID_LAYERS = {"M1", "M2", "M3", "M5", "M6"}
SCAN_CHAINS = 8
CHANNEL_MAX_UM = 12.0
BUMP_PITCH_UM = 50.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
WEST = ("west_", "cfg_", "tile_", "frame_start", "scan_", "test_mode", "clk", "rst_n")


def read_settings(path):
    settings = {}
    for line in open(path):
        # A shared settings file is named from the repository's root, which the level's config calls *_ROOT
        included = re.match(r"\s*include\s+\$\(\w+_ROOT\)/(\S+)", line)
        if included:
            settings.update(read_settings(REPOSITORY / included.group(1)))
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [part.strip() for part in body.group(1).split(";") if part.strip()] if body else []


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+)", text, re.M)]
    track = re.search(r"TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M6 ;", text)
    design["m6_tracks"] = [int(track.group(1)) + i * int(track.group(3)) for i in range(int(track.group(2)))]
    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layers = re.findall(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        place = re.search(r"PLACED \( (\S+) (\S+) \)", item)
        offset = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
        design["pins"][name] = [(layer, int(x1) + offset[0], int(y1) + offset[1], int(x2) + offset[0],
                                 int(y2) + offset[1]) for layer, x1, y1, x2, y2 in layers]
    design["blockages"] = [(layer, [int(value) for value in box]) for layer, *box in
                           re.findall(r"- LAYER (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
    # Supply wires: layer, width and end points; vias and fill patches are left out
    design["supply"] = re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) "
                                  r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", "\n".join(statements(text, "SPECIALNETS")))
    design["nets"] = {}
    for item in statements(text, "NETS"):
        head = item.split("+")[0]
        name = head.split()[1] if head.startswith("-") else None
        if name:
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
            design.setdefault("wire_layers", set()).update(re.findall(r"(?:ROUTED|NEW) (M\d)", item))
    return design


def check(results, name, failures, figure=""):
    results.append((name, failures, figure))


def tile_checks(design, settings, sizes, results):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    components = design["components"]

    # Settings against the targets
    wrong = []
    if float(settings.get("CORE_UTILIZATION", 0)) != UTILIZATION:
        wrong.append(f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')}, target {UTILIZATION:g}")
    if float(settings.get("CORE_ASPECT_RATIO", 0)) != 1:
        wrong.append(f"CORE_ASPECT_RATIO {settings.get('CORE_ASPECT_RATIO')}, the core must be square")
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (lowest, highest) != (ROUTING_LAYERS[0], ROUTING_LAYERS[-1]):
        wrong.append(f"routing {lowest} to {highest}, target M2 to M6")
    for key in ("PIN_LAYER_VERTICAL", "PIN_LAYER_HORIZONTAL", "MIN_CLK_ROUTING_LAYER"):
        if settings.get(key) not in ROUTING_LAYERS:
            wrong.append(f"{key} {settings.get(key)} outside M2 to M6")
    if 3 * int(settings.get("M6_BAND_WIDTH", 0)) < int(settings.get("M6_BAND_PERIOD", 1)):
        wrong.append("M6 bands reserve less than a third of the tracks")
    if int(settings.get("SCAN_CHAINS", 0)) != SCAN_CHAINS:
        wrong.append(f"SCAN_CHAINS {settings.get('SCAN_CHAINS')}, target {SCAN_CHAINS}")
    check(results, "settings", wrong)

    # Outline and utilization
    rows = design["rows"]
    row_height = round(sizes["TAPCELL_ASAP7_75t_L"][1] * units)
    core_x0, core_y0 = min(x for x, _ in rows), min(y for _, y in rows)
    core_x1, core_y1 = x1 - core_x0, max(y for _, y in rows) + row_height
    failures = []
    if x1 - x0 != y1 - y0:
        failures.append(f"die {(x1 - x0) / units} x {(y1 - y0) / units} um is not square")
    if abs((core_x1 - core_x0) - (core_y1 - core_y0)) > row_height:
        failures.append("core is not square within a row")
    cell_area = 0.0
    outside = 0
    for master, x, y, _ in components.values():
        width, height = sizes[master]
        if not master.startswith(PHYSICAL):
            cell_area += width * height
        # Centres, since global placement may leave a cell overhanging the core's edge until legalization
        centre_x, centre_y = x + width * units / 2, y + height * units / 2
        if not (core_x0 < centre_x < core_x1 and core_y0 < centre_y < core_y1):
            outside += 1
    utilization = 100.0 * cell_area * units * units / ((core_x1 - core_x0) * (core_y1 - core_y0))
    if not UTILIZATION - 1 <= utilization <= PLACED_UTILIZATION_MAX:
        failures.append(f"utilization {utilization:.1f}% outside {UTILIZATION - 1:g} to {PLACED_UTILIZATION_MAX:g}%")
    if outside:
        failures.append(f"{outside} cells in the margin outside the core")
    check(results, "outline and utilization", failures,
          f"{utilization:.1f}% of {(core_x1 - core_x0) / units:.2f} um square")

    # Reserved M6 bands
    bands = sorted((box[1], box[3]) for layer, box in design["blockages"] if layer == "M6")
    tracks = design["m6_tracks"]
    reserved = sum(1 for track in tracks if any(low <= track <= high for low, high in bands))
    failures = []
    if 3 * reserved < len(tracks):
        failures.append(f"{reserved} of {len(tracks)} M6 tracks reserved, less than a third")
    # A band cut by the die's edge keeps its inner edge on the pattern
    edges = [high for _, high in bands[:-1]]
    if len(set(b - a for a, b in zip(edges, edges[1:]))) > 1:
        failures.append("bands are not evenly spread")
    in_bands = [f"{net_layer} strap at y {int(y) / units}" for net_layer, width, _, y, _, _ in design["supply"]
                if net_layer == "M6" and any(int(y) + int(width) // 2 > low and int(y) - int(width) // 2 < high
                                             for low, high in bands)]
    in_bands += [name for name, shapes in design["pins"].items() for layer, _, py0, _, py1 in shapes
                 if layer == "M6" and any(py1 > low and py0 < high for low, high in bands)
                 and name not in ("VDD", "VSS")]
    failures += [f"M6 shape in a reserved band: {item}" for item in in_bands[:5]]
    check(results, "reserved M6 bands", failures, f"{reserved} of {len(tracks)} tracks in {len(bands)} bands")

    # Pin sides and the north-south map
    failures = []
    positions = {}
    for name, shapes in design["pins"].items():
        if name in ("VDD", "VSS"):
            if {layer for layer, *_ in shapes} != {"M6"}:
                failures.append(f"supply pin {name} not on M6 alone")
            continue
        layer, px0, py0, px1, py1 = shapes[0]
        side = {px0 <= x0: "west", px1 >= x1: "east", py0 <= y0: "south", py1 >= y1: "north"}.get(True)
        wanted = ("west" if name.startswith(WEST) else name.split("_")[0])
        vertical = settings.get("PIN_LAYER_VERTICAL" if wanted in ("north", "south") else "PIN_LAYER_HORIZONTAL")
        if side != wanted:
            failures.append(f"{name} on the {side} edge, wanted {wanted}")
        elif layer != vertical:
            failures.append(f"{name} on {layer}, wanted {vertical}")
        positions[name] = ((px0 + px1) / 2, (py0 + py1) / 2)
    for name, (x, _) in positions.items():
        if name.startswith("north_"):
            partner = re.sub(r"^north_(in|out)_", lambda m: "south_" + {"in": "out", "out": "in"}[m.group(1)] + "_",
                             name)
            if partner not in positions or positions[partner][0] != x:
                failures.append(f"{partner} is not at the x of {name}")
    for name in ("clk", "rst_n"):
        if name in positions and abs(positions[name][1] - (y0 + y1) / 2) > 1.0 * units:
            failures.append(f"{name} at y {positions[name][1] / units} um, not at mid-height")
    check(results, "pins", failures[:10] + ([f"and {len(failures) - 10} more"] if len(failures) > 10 else []),
          f"{len(positions)} signal pins")

    # Scan flops and chains
    nets = design["nets"]
    loads = {}
    driver_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
            if pin in ("QN", "Y", "Q"):
                driver_net[instance] = net
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_) in components.items() if master.startswith(("DFF", "DHL", "DLL"))]
    failures = [f"{len(plain)} flops without scan, for example {plain[0]}"] if plain else []

    # From a net, through buffers, to the next scan flop or to the chain's scan output
    def next_stage(net, chain):
        queue, seen = [net], set()
        while queue:
            net = queue.pop(0)
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN" and pin == f"scan_out[{chain}]":
                    return "end"
                if pin == "SI" and instance in flops:
                    return instance
                if pin == "A" and components.get(instance, ("",))[0].startswith("BUF"):
                    if driver_net.get(instance) not in seen:
                        queue.append(driver_net.get(instance))
        return None

    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        stage = next_stage(next((n for n, pins in nets.items() if ("PIN", f"scan_in[{chain}]") in pins), None), chain)
        length = 0
        while stage not in (None, "end") and stage not in chained:
            chained.add(stage)
            length += 1
            stage = next_stage(driver_net.get(stage), chain)
        if stage != "end":
            failures.append(f"chain {chain} breaks after {length} flops")
        lengths.append(length)
    if chained != flops:
        failures.append(f"{len(flops - chained)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} are not equal")
    check(results, "scan chains", failures, f"{len(flops)} scan flops in chains of {min(lengths)} to {max(lengths)}")

    # Routing layers
    failures = [f"supply shape on {layer}" for layer in sorted({s[0] for s in design["supply"]} - GRID_LAYERS)]
    failures += [f"signal wire on {layer}" for layer in sorted(design.get("wire_layers", set()) - set(ROUTING_LAYERS))]
    failures += [f"pin {name} on {shapes[0][0]}" for name, shapes in design["pins"].items()
                 if name not in ("VDD", "VSS") and shapes[0][0] not in ROUTING_LAYERS]
    check(results, "routing layers", failures)


def copy_checks(design, sizes, results):
    units = design["units"]
    copies = sorted((y, x, orient, name) for name, (master, x, y, orient) in design["components"].items()
                    if master == "noc_tile")
    failures = [f"{name} in {orient}, not R0" for _, _, orient, name in copies if orient != "N"]
    if len({x for _, x, _, _ in copies}) > 1:
        failures.append("copies are not in one column")
    height = sizes["noc_tile"][1] * units
    channels = [(upper[0] - lower[0] - height) / units for lower, upper in zip(copies, copies[1:])]
    failures += [f"channel of {channel:.2f} um over {CHANNEL_MAX_UM:g}" for channel in channels
                 if channel > CHANNEL_MAX_UM]
    # Copies whose pitch is near a multiple of half the bump pitch repeat their bump offset every second copy
    half_bump = round(BUMP_PITCH_UM / 2 * units)
    for pitch in sorted({upper[0] - lower[0] for lower, upper in zip(copies, copies[1:])}):
        if min(pitch % half_bump, half_bump - pitch % half_bump) < units:
            failures.append(f"copy pitch {pitch / units:.3f} um within 1 um of a multiple of {BUMP_PITCH_UM / 2:g} um")
    check(results, "tile copies", failures,
          f"{len(copies)} copies, channels {min(channels):.2f} to {max(channels):.2f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    unknown = sorted({master for master, *_ in design["components"].values()} - set(sizes))
    if unknown:
        sys.exit(f"no LEF gives the size of {', '.join(unknown[:5])}")
    results = []
    if any(master == "noc_tile" for master, *_ in design["components"].values()):
        copy_checks(design, sizes, results)
    else:
        tile_checks(design, read_settings(args.settings), sizes, results)
    for name, failures, figure in results:
        print(f"{'FAIL' if failures else 'PASS'}  {name}{': ' + figure if figure else ''}")
        for failure in failures:
            print(f"        {failure}")
    failed = sum(1 for _, failures, _ in results if failures)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
