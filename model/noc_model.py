#!/usr/bin/env python3
"""Cycle-level reference model of the switch tile and of the partners that the tile testbench plays."""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

PORT_NAMES = ("north", "south", "east", "west")
LETTERS = {"N": 0, "S": 1, "E": 2, "W": 3}
NORTH, SOUTH, EAST, WEST = range(4)
GT, BE = 0, 1
SLOTS = 32
CONNECTIONS = 16
AGE_LIMIT = 63
UNPACED_RATE = 256
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Flit:
    __slots__ = ("ident", "source", "channel", "output", "connection", "sent", "written")

    def __init__(self, ident, source, channel, output, connection, sent):
        self.ident = ident
        self.source = source
        self.channel = channel
        self.output = output
        self.connection = connection
        self.sent = sent
        self.written = sent


class Inputs:
    def __init__(self):
        self.flit = [None] * 4
        self.ready = [False] * 4
        self.credit = [[0, 0] for _ in range(4)]
        self.frame_start = 0
        self.rst_n = 0


# Tables and the window rule

def parse_table(text):
    if len(text) != SLOTS:
        raise ValueError(f"table {text!r} does not have {SLOTS} slots")
    return [LETTERS.get(letter) for letter in text]


def window_count(owned, loop):
    return max(sum(owned[(start + k) % SLOTS] for k in range(loop)) for start in range(SLOTS))


def window_limit(depth, loop):
    return SLOTS * depth // loop


def check_tables(tables, depth, loops_in, loops_out):
    """Return the window-rule and slot-index violations of a set of output tables."""
    faults = []
    for output, table in enumerate(tables):
        owned = [owner is not None for owner in table]
        if window_count(owned, loops_out[output]) > depth:
            faults.append(f"output {PORT_NAMES[output]} breaks the window rule")
    for source in range(4):
        slots = [0] * SLOTS
        for table in tables:
            for slot, owner in enumerate(table):
                if owner == source:
                    slots[slot] += 1
        if max(slots) > 1:
            faults.append(f"input {PORT_NAMES[source]} owns one slot index at two outputs")
        if window_count([count > 0 for count in slots], loops_in[source]) > depth:
            faults.append(f"input {PORT_NAMES[source]} breaks the window rule on its link")
    return faults


# Switch tile

class Tile:
    def __init__(self, depth, variant=()):
        self.depth = depth
        self.variant = set(variant)
        self.reset()

    def reset(self):
        depth = self.depth
        self.tables = [[None] * SLOTS for _ in range(4)]
        self.quantum = [[0] * 4 for _ in range(4)]
        self.rate = [UNPACED_RATE] * CONNECTIONS
        self.bucket_depth = [4] * CONNECTIONS
        self.fifo = [[[], []] for _ in range(4)]
        self.head_since = [[0, 0] for _ in range(4)]
        self.held = [[0, 0] for _ in range(4)]
        self.owed = [[depth, depth] for _ in range(4)]
        self.credit_out = [[0, 0] for _ in range(4)]
        self.count = [[0, 0] for _ in range(4)]
        self.output = [None] * 4
        self.traversal = [None] * 4
        self.slot = SLOTS - 1
        self.deficit = [[0] * 4 for _ in range(4)]
        self.pointer = [0] * 4
        self.error = 0
        self.ready = False
        self.level = [0] * CONNECTIONS
        self.tokens_held = [0] * CONNECTIONS
        self.token_out = None
        self.token_pointer = 0

    def age(self, source, now):
        flit = self.fifo[source][BE][0]
        start = self.head_since[source][BE] if "age_from_head" in self.variant else flit.written + 1
        if "no_saturation" in self.variant:
            return now - start
        return min(AGE_LIMIT, now - start)

    def reclaim(self, output, bidders, now):
        if "no_deficit" not in self.variant:
            with_deficit = [i for i in bidders if self.deficit[output][i] > 0]
            if with_deficit:
                bidders = with_deficit
            elif "no_fallback" in self.variant:
                return None
        order = [(self.pointer[output] + k) % 4 for k in range(4)]
        if "no_age" in self.variant:
            return next(i for i in order if i in bidders)
        oldest = max(self.age(i, now) for i in bidders)
        return next(i for i in order if i in bidders and self.age(i, now) == oldest)

    def step(self, now, inputs):
        if not inputs.rst_n:
            self.reset()
            return
        slot = self.slot

        # offers
        offers = [None] * 4
        for i in range(4):
            gt_fifo, be_fifo = self.fifo[i]
            if gt_fifo:
                output = gt_fifo[0].output
                if self.tables[output][slot] == i and self.count[output][GT] > 0:
                    offers[i] = (GT, output)
                    continue
            if be_fifo and self.count[be_fifo[0].output][BE] > 0:
                offers[i] = (BE, be_fifo[0].output)

        # grants
        grants = [None] * 4
        for output in range(4):
            owner = self.tables[output][slot]
            if owner is not None and offers[owner] == (GT, output):
                grants[output] = (owner, GT)
                continue
            bidders = [i for i in range(4) if offers[i] == (BE, output)]
            if not bidders:
                continue
            winner = self.reclaim(output, bidders, now)
            if winner is None:
                continue
            grants[output] = (winner, BE)
            self.deficit[output][winner] = max(0, self.deficit[output][winner] - 1)
            if "frozen_pointer" not in self.variant:
                self.pointer[output] = (winner + 1) % 4

        # traversal and output registers
        self.output = self.traversal
        self.traversal = [None] * 4
        for output, grant in enumerate(grants):
            if grant is None:
                continue
            source, channel = grant
            self.traversal[output] = self.fifo[source][channel].pop(0)
            self.head_since[source][channel] = now + 1
            self.owed[source][channel] += 1

        # A receiver whose ready is low gets nothing from the next cycle on, and granted flits are dropped.
        for output in range(4):
            if not inputs.ready[output]:
                self.output[output] = None
                self.traversal[output] = None

        # output credit counters
        for output in range(4):
            for channel in range(2):
                spent = 1 if grants[output] and grants[output][1] == channel else 0
                value = self.count[output][channel] - spent + inputs.credit[output][channel]
                if not inputs.ready[output]:
                    value = 0
                if value > self.depth:
                    raise AssertionError(f"credit overflow at output {PORT_NAMES[output]}")
                self.count[output][channel] = value

        # arrivals
        for i in range(4):
            flit = inputs.flit[i]
            if flit is None or not inputs.ready[i]:
                continue
            channel = flit.channel
            if self.held[i][channel] == 0:
                self.error |= 1 << (2 * i + channel)
                continue
            self.held[i][channel] -= 1
            if i == WEST:
                if self.tokens_held[flit.connection] == 0:
                    self.error |= 1 << 8
                    self.owed[i][channel] += 1
                    continue
                self.tokens_held[flit.connection] -= 1
            if len(self.fifo[i][channel]) >= self.depth:
                raise AssertionError("input buffer overflow")
            flit.written = now
            if not self.fifo[i][channel]:
                self.head_since[i][channel] = now
            self.fifo[i][channel].append(flit)

        # credit return
        for i in range(4):
            for channel in range(2):
                self.held[i][channel] += self.credit_out[i][channel]
                if not inputs.ready[i]:
                    self.held[i][channel] = 0
                    self.owed[i][channel] = self.depth - len(self.fifo[i][channel])
                    self.credit_out[i][channel] = 0
                elif self.owed[i][channel] > 0:
                    self.credit_out[i][channel] = 1
                    self.owed[i][channel] -= 1
                else:
                    self.credit_out[i][channel] = 0

        # slot counter and deficits
        self.ready = True
        self.slot = 0 if inputs.frame_start else (slot + 1) % SLOTS
        reload = inputs.frame_start if "no_reload" in self.variant else self.slot == 0
        if reload:
            self.deficit = [row[:] for row in self.quantum]

        # token buckets
        west_ready = inputs.ready[WEST]
        if not west_ready:
            self.tokens_held = [0] * CONNECTIONS
        for n in range(CONNECTIONS):
            cap = max(0, self.bucket_depth[n] - self.tokens_held[n]) * 256
            self.level[n] = min(self.level[n] + min(self.rate[n], UNPACED_RATE), cap)
        self.token_out = None
        if west_ready:
            for k in range(CONNECTIONS):
                n = (self.token_pointer + k) % CONNECTIONS
                if self.level[n] >= 256:
                    self.level[n] -= 256
                    self.tokens_held[n] += 1
                    self.token_out = n
                    self.token_pointer = (n + 1) % CONNECTIONS
                    break


# Partners played by the testbench

class Partners:
    def __init__(self, depth):
        self.depth = depth
        self.loop_in = [3] * 4
        self.loop_out = [4] * 4
        self.rx_depth = [depth] * 4
        self.ready = [True] * 4
        self.rst_n = 0
        self.tx_count = [[0, 0] for _ in range(4)]
        self.tx_pending = [[[], []] for _ in range(4)]
        self.tokens = [0] * CONNECTIONS
        self.token_pending = [[] for _ in range(CONNECTIONS)]
        self.rx_owed = [[depth, depth] for _ in range(4)]
        self.rx_pops = [[[], []] for _ in range(4)]
        self.rx_avail = [[0, 0] for _ in range(4)]
        self.rx_avail_pending = [[[], []] for _ in range(4)]
        self.rx_hold = [[False, False] for _ in range(4)]
        self.rx_release = [[0, 0] for _ in range(4)]
        self.gt_plan = [[None] * SLOTS for _ in range(4)]
        self.gt_on = [False] * 4
        self.be_on = [False] * 4
        self.be_dest = [None] * 4
        self.connections = list(range(CONNECTIONS))
        self.connection_pointer = 0
        self.sends = defaultdict(list)
        self.releases = defaultdict(list)
        self.epoch = None
        self.frame_request = False
        self.next_ident = 0
        self.expected = defaultdict(list)
        self.delivered = []
        self.current = Inputs()
        self.previous = Inputs()

    def tau(self, cycle):
        return None if self.epoch is None else cycle - self.epoch

    def set_tables(self, tables):
        self.gt_plan = [[None] * SLOTS for _ in range(4)]
        for output, table in enumerate(tables):
            for slot, owner in enumerate(table):
                if owner is not None:
                    self.gt_plan[owner][slot] = output

    def receive(self, now, output, flit):
        if not self.current.ready[output]:
            if not self.previous.ready[output]:
                raise AssertionError("flit sent to a partner in reset")
            self.expected[(flit.source, flit.channel, output)].remove(flit)
            return
        if self.rx_avail[output][flit.channel] == 0:
            raise AssertionError(f"flit without credit at output {PORT_NAMES[output]}")
        self.rx_avail[output][flit.channel] -= 1
        self.rx_pops[output][flit.channel].append(now + self.loop_out[output] - 4)
        queue = self.expected[(flit.source, flit.channel, output)]
        if not queue or queue[0] is not flit:
            raise AssertionError("flit out of order or unexpected")
        queue.pop(0)
        self.delivered.append((now, output, flit))

    def pick_connection(self):
        count = len(self.connections)
        for k in range(count):
            position = (self.connection_pointer + k) % count
            n = self.connections[position]
            if self.tokens[n] > 0:
                return position, n
        return None, None

    def negedge(self, now, outputs):
        tile, nxt = outputs, Inputs()
        tile_ready = tile.ready
        nxt.rst_n = self.rst_n
        nxt.ready = list(self.ready)
        if self.frame_request:
            nxt.frame_start = 1
            self.epoch = now + 2
            self.frame_request = False

        # receivers
        for output in range(4):
            for channel in range(2):
                pending = self.rx_avail_pending[output][channel]
                while pending and pending[0] <= now:
                    pending.pop(0)
                    self.rx_avail[output][channel] += 1
        for output in range(4):
            if tile.output[output] is not None:
                self.receive(now, output, tile.output[output])
        tau_next = self.tau(now + 1)
        for output, channel in self.releases.get(tau_next, []):
            self.rx_release[output][channel] += 1
        for output in range(4):
            for channel in range(2):
                pops = self.rx_pops[output][channel]
                due = sum(1 for cycle in pops if cycle <= now)
                del pops[:due]
                if not nxt.ready[output]:
                    self.rx_owed[output][channel] = self.rx_depth[output]
                    pops.clear()
                    self.rx_avail[output][channel] = 0
                    self.rx_avail_pending[output][channel] = []
                elif not tile_ready:
                    self.rx_owed[output][channel] = self.rx_depth[output] - len(pops)
                    self.rx_avail[output][channel] = 0
                    self.rx_avail_pending[output][channel] = []
                else:
                    self.rx_owed[output][channel] += due
                hold = self.rx_hold[output][channel]
                if hold and self.rx_release[output][channel] > 0 and self.rx_owed[output][channel] == 0:
                    raise AssertionError(f"credit release at {PORT_NAMES[output]} with nothing owed")
                if (nxt.ready[output] and tile_ready and self.rx_owed[output][channel] > 0
                        and (not hold or self.rx_release[output][channel] > 0)):
                    nxt.credit[output][channel] = 1
                    self.rx_owed[output][channel] -= 1
                    self.rx_avail_pending[output][channel].append(now + 4)
                    if hold:
                        self.rx_release[output][channel] -= 1

        # senders
        for i in range(4):
            accept = self.current.ready[i] and nxt.ready[i] and tile_ready
            for channel in range(2):
                pending = self.tx_pending[i][channel]
                if not accept:
                    self.tx_count[i][channel] = 0
                    pending.clear()
                    continue
                if tile.credit_out[i][channel]:
                    pending.append(now + self.loop_in[i] - 3)
                while pending and pending[0] <= now:
                    pending.pop(0)
                    self.tx_count[i][channel] += 1
                if self.tx_count[i][channel] + len(pending) > self.depth:
                    raise AssertionError(f"credit overflow at input {PORT_NAMES[i]}")
            if i == WEST:
                for n in range(CONNECTIONS):
                    if not accept:
                        self.tokens[n] = 0
                        self.token_pending[n] = []
                        continue
                    if tile.token_out == n:
                        self.token_pending[n].append(now + self.loop_in[i] - 3)
                    while self.token_pending[n] and self.token_pending[n][0] <= now:
                        self.token_pending[n].pop(0)
                        self.tokens[n] += 1
            if accept:
                nxt.flit[i] = self.choose(now, i)
        self.previous = self.current
        self.current = nxt
        return nxt

    def choose(self, now, source):
        tau = self.tau(now + 1)
        if tau is None or tau < 0:
            return None
        want = None
        scheduled = [entry for entry in self.sends.get(tau, []) if entry[0] == source]
        if scheduled:
            _, channel, output = scheduled[0]
            if self.tx_count[source][channel] == 0:
                raise AssertionError(f"scheduled flit at tau {tau} has no credit")
            want = (channel, output)
        elif self.gt_on[source]:
            output = self.gt_plan[source][(tau + 1) % SLOTS]
            if output is not None and self.tx_count[source][GT] > 0:
                want = (GT, output)
        if want is None and self.be_on[source] and self.tx_count[source][BE] > 0:
            want = (BE, self.be_dest[source])
        if want is None:
            return None
        connection = 0
        if source == WEST:
            position, connection = self.pick_connection()
            if connection is None:
                return None
            self.tokens[connection] -= 1
            self.connection_pointer = (position + 1) % len(self.connections)
        channel, output = want
        self.tx_count[source][channel] -= 1
        flit = Flit(self.next_ident, source, channel, output, connection, now + 1)
        self.next_ident += 1
        self.expected[(source, channel, output)].append(flit)
        return flit


# Scenario runs

class Run:
    def __init__(self, depth, variant=()):
        self.tile = Tile(depth, variant)
        self.partners = Partners(depth)
        self.now = 0

    def cycles(self, count):
        for _ in range(count):
            outputs = self.tile
            snapshot = _Outputs(outputs)
            current = self.partners.current
            self.partners.negedge(self.now, snapshot)
            self.tile.step(self.now, current)
            self.now += 1

    def start(self, configure, settle=120):
        self.partners.rst_n = 0
        self.cycles(8)
        self.partners.rst_n = 1
        self.cycles(1)
        configure(self.tile)
        self.cycles(settle)
        self.partners.frame_request = True
        self.cycles(1)
        return self.partners.epoch


class _Outputs:
    def __init__(self, tile):
        self.ready = tile.ready
        self.output = list(tile.output)
        self.credit_out = [row[:] for row in tile.credit_out]
        self.token_out = tile.token_out


def side(name):
    return PORT_NAMES.index(name)


def by_side(mapping, default):
    values = [default] * 4
    for name, value in mapping.items():
        values[side(name)] = value
    return values


def tables_of(case):
    tables = [[None] * SLOTS for _ in range(4)]
    for name, text in case.get("tables", {}).items():
        tables[side(name)] = parse_table(text)
    return tables


# Tables, quanta and rates are set at once here. In the cluster they arrive over the configuration bus: an access
# issued by the crossing in clk cycle c passes the half registers in c+1 and the copy's port registers in c+2, with
# cfg_valid high. The tile returns read data and has the write in force two cycles later, and the half read register
# passes the data to the crossing, which captures it at the end of c+5 and issues nothing before c+6.
TILE_CONFIG_LATENCY = 2
TILE_CONFIG_SPACING = 4
HALF_REGISTER_STAGES = 1
PORT_REGISTER_STAGES = 1
HALF_READ_STAGES = 1


def cluster_access(issue):
    """Cycles of a cluster configuration access issued in clk cycle issue."""
    port = issue + HALF_REGISTER_STAGES + PORT_REGISTER_STAGES
    read_data = port + TILE_CONFIG_LATENCY
    return {"port": port, "in_force": port + TILE_CONFIG_LATENCY, "read_data": read_data,
            "captured": read_data + HALF_READ_STAGES}


def predict_cluster_config():
    first = cluster_access(0)
    spacing = cluster_access(first["captured"] + 1)["port"] - first["port"]
    figures = {"config_port_cycle": first["port"], "config_read_data_cycle": first["read_data"],
               "config_captured_cycle": first["captured"], "config_port_spacing_cycles": spacing}
    notes = []
    if spacing < TILE_CONFIG_SPACING:
        notes.append(f"accesses reach a copy {spacing} cycles apart, against one every {TILE_CONFIG_SPACING}")
    return figures, notes


def configure_with(tables, quanta=None, buckets=None):
    def configure(tile):
        tile.tables = [row[:] for row in tables]
        if quanta:
            tile.quantum = [row[:] for row in quanta]
        for n, (rate, depth) in (buckets or {}).items():
            tile.rate[n] = rate
            tile.bucket_depth[n] = depth
    return configure


def gt_per_frame(delivered, epoch, first_frame, frames, key):
    counts = defaultdict(int)
    for cycle, output, flit in delivered:
        if flit.channel != GT:
            continue
        frame = (cycle - 2 - epoch) // SLOTS
        if first_frame <= frame < first_frame + frames:
            counts[(key(output, flit), frame)] += 1
    return counts


def shortfall(delivered, epoch, tables, first_frame, frames):
    counts = gt_per_frame(delivered, epoch, first_frame, frames, lambda output, flit: output)
    total = 0
    for output, table in enumerate(tables):
        owned = sum(owner is not None for owner in table)
        for frame in range(first_frame, first_frame + frames):
            total += max(0, owned - counts[(output, frame)])
    return total


def traffic_run(case, depth, tables, variant=()):
    faults = check_tables(tables, depth, by_side(case["loops_in"], 5), by_side(case["loops_out"], 5))
    run = Run(depth, variant)
    partners = run.partners
    partners.loop_in = by_side(case["loops_in"], 3)
    partners.loop_out = by_side(case["loops_out"], 4)
    partners.set_tables(tables)
    partners.be_dest = [side(name) if name else None for name in by_side(case.get("be_dest", {}), None)]
    epoch = run.start(configure_with(tables))
    partners.gt_on = [True] * 4
    partners.be_on = [dest is not None for dest in partners.be_dest]
    first_frame = case["warmup_frames"]
    frames = case["measure_frames"]
    run.cycles((first_frame + frames + 1) * SLOTS)
    return run, epoch, faults


def predict_workload(case, depth):
    tables = tables_of(case)
    run, epoch, faults = traffic_run(case, depth, tables)
    start = epoch + case["warmup_frames"] * SLOTS
    length = case["measure_frames"] * SLOTS
    flits = sum(1 for cycle, _, _ in run.partners.delivered if start <= cycle < start + length)
    return {
        "tile_flits_per_kcycle": flits * 1000 // length,
        "guarantee_shortfall_flits": shortfall(run.partners.delivered, epoch, tables,
                                               case["warmup_frames"], case["measure_frames"]),
        "workload_gt_hop_cycles": max(cycle - flit.sent for cycle, _, flit in run.partners.delivered
                                      if flit.channel == GT),
    }, faults


def predict_window_rule(case, depth):
    figures, notes = {}, []
    loops = by_side(case["loops_out"], 5)
    for phase, part in case["tables"][str(depth)].items():
        tables = tables_of({"tables": part})
        run, epoch, faults = traffic_run(case, depth, tables)
        figures[f"window_{phase}_shortfall_flits"] = shortfall(
            run.partners.delivered, epoch, tables, case["warmup_frames"], case["measure_frames"])
        for output, table in enumerate(tables):
            owned = sum(owner is not None for owner in table)
            if owned:
                figures[f"window_{phase}_{PORT_NAMES[output]}_owned_slots"] = owned
            if phase == "legal" and owned and owned != window_limit(depth, loops[output]):
                notes.append(f"the legal {PORT_NAMES[output]} table is not full at depth {depth} ({owned} owned slots)")
        if phase == "legal":
            notes += faults
        elif not faults:
            notes.append(f"the {phase} table obeys the window rule at depth {depth}")
    return figures, notes


def predict_aligned(case, depth):
    tables = tables_of(case)
    run, epoch, faults = traffic_run(case, depth, tables)
    counts = gt_per_frame(run.partners.delivered, epoch, case["warmup_frames"], case["measure_frames"],
                          lambda output, flit: (flit.source, output))
    figures = {}
    for output, table in enumerate(tables):
        for source in sorted({owner for owner in table if owner is not None}):
            values = [counts[((source, output), frame)]
                      for frame in range(case["warmup_frames"], case["warmup_frames"] + case["measure_frames"])]
            name = f"aligned_{PORT_NAMES[source]}_to_{PORT_NAMES[output]}_flits_per_frame"
            figures[name] = min(values)
    figures["aligned_gt_hop_cycles"] = max(cycle - flit.sent for cycle, _, flit in run.partners.delivered
                                            if flit.channel == GT)
    partners = run.partners
    partners.gt_on = [False] * 4
    partners.be_on = [False] * 4
    run.cycles(case["quiet_gap"])
    begin = len(partners.delivered)
    first = run.now + 2 - epoch
    for k, (source, output) in enumerate((i, o) for i in range(4) for o in range(4)):
        partners.sends[first + k * case["quiet_spacing"]].append((source, BE, output))
    run.cycles(16 * case["quiet_spacing"] + 8)
    figures["aligned_be_hop_cycles"] = max(cycle - flit.sent for cycle, _, flit in partners.delivered[begin:])
    figures["aligned_be_quiet_flits"] = len(partners.delivered) - begin
    return figures, faults


def streaming_rate(depth, output_loop, output_depth, input_loop, warmup, window):
    run = Run(depth)
    partners = run.partners
    partners.loop_in[NORTH] = input_loop
    partners.loop_out[SOUTH] = output_loop
    partners.rx_depth[SOUTH] = output_depth
    partners.be_dest[NORTH] = SOUTH
    epoch = run.start(configure_with([[None] * SLOTS for _ in range(4)]))
    partners.be_on[NORTH] = True
    run.cycles(warmup + window + 8)
    start = epoch + warmup
    flits = sum(1 for cycle, _, _ in partners.delivered if start <= cycle < start + window)
    return flits * 1000 // window


def predict_streaming(case, depth):
    figures = {}
    for loop in case["loops"]:
        for output_depth in range(1, depth + 1):
            figures[f"streaming_out_loop{loop}_depth{output_depth}_per_kcycle"] = streaming_rate(
                depth, loop, output_depth, 3, case["warmup_cycles"], case["window_cycles"])
        figures[f"streaming_in_loop{loop}_depth{depth}_per_kcycle"] = streaming_rate(
            depth, 4, depth, loop, case["warmup_cycles"], case["window_cycles"])
    return figures, []


def open_streams(run, output, role, quanta):
    """Write quanta, start a frame and let inputs A B C stream to the output. Returns the frame's first cycle."""
    for letter, value in quanta.items():
        run.tile.quantum[output][role[letter]] = value
    run.partners.frame_request = True
    run.cycles(1)
    for letter in "ABC":
        run.partners.be_dest[role[letter]] = output
        run.partners.be_on[role[letter]] = True
    return run.partners.epoch


def reclaim_run(case, depth, output, roles, variant=()):
    """Reclaim schedule at one output, then its three inputs streaming against large quanta."""
    run = Run(depth, variant)
    partners = run.partners
    partners.loop_in = by_side(case["loops_in"], 3)
    partners.loop_out = by_side(case["loops_out"], 4)
    role = {letter: LETTERS[roles[k]] for k, letter in enumerate("ABCD"[:len(roles)])}
    quanta = [[0] * 4 for _ in range(4)]
    for letter, value in case["quanta"].items():
        quanta[output][role[letter]] = value
    partners.rx_hold[output][BE] = True
    for item in case["sends"].split():
        partners.sends[int(item[:-1])].append((role[item[-1]], BE, output))
    for item in case["releases"].split():
        partners.releases[int(item)].append((output, BE))
    run.start(configure_with([[None] * SLOTS for _ in range(4)], quanta))
    run.cycles(case["cycles"])
    order = "".join(str(flit.source + 1) for _, _, flit in partners.delivered)

    share = case["share"]
    partners.sends.clear()
    partners.releases.clear()
    partners.rx_hold[output][BE] = False
    shares = []
    for quanta in share["quanta"]:
        run.cycles(share["gap"])
        epoch = open_streams(run, output, role, quanta)
        first, frames = share["warmup_frames"], share["measure_frames"]
        run.cycles((first + frames + 1) * SLOTS)
        partners.be_on = [False] * 4
        grants = defaultdict(int)
        for cycle, _, flit in partners.delivered:
            if cycle - 2 >= epoch and first <= (cycle - 2 - epoch) // SLOTS < first + frames:
                grants[flit.source] += 1
        shares.append([grants[role[letter]] for letter in "ABC"])
    return order, shares, run


def midframe_run(case, depth, output, roles, variant=()):
    """Quanta rewritten during a frame while three inputs stream to one output."""
    _, _, run = reclaim_run(case, depth, output, roles, variant)
    partners = run.partners
    part = case["midframe"]
    role = {letter: LETTERS[roles[k]] for k, letter in enumerate("ABC")}
    run.cycles(part["gap"])
    epoch = open_streams(run, output, role, part["quanta"])
    for in_force, letter, value in part["writes"]:
        run.cycles(epoch + in_force - run.now)
        run.tile.quantum[output][role[letter]] = value
    first, frames = part["first_frame"], part["frames"]
    run.cycles(epoch + (first + frames + 1) * SLOTS - run.now)
    grants = defaultdict(int)
    for cycle, _, flit in partners.delivered:
        frame = (cycle - 2 - epoch) // SLOTS
        if cycle - 2 >= epoch and first <= frame < first + frames:
            grants[(frame, flit.source)] += 1
    return [[grants[(frame, role[letter])] for letter in "ABC"] for frame in range(first, first + frames)]


def predict_reclaim_age(case, depth):
    figures, notes = {}, []
    for name, roles in case["outputs"].items():
        output = side(name)
        order, shares, _ = reclaim_run(case, depth, output, roles)
        for variant in ("age_from_head", "no_reload", "no_deficit", "no_age", "no_fallback", "no_saturation",
                        "frozen_pointer"):
            try:
                other = reclaim_run(case, depth, output, roles, (variant,))[:2]
            except AssertionError:
                other = None
            if other == (order, shares):
                notes.append(f"the {name} schedule does not tell the {variant} variant apart")
        width = case["digits_per_figure"]
        for k in range(0, len(order), width):
            figures[f"reclaim_{name}_order_{k // width}"] = int(order[k:k + width])
        figures[f"reclaim_{name}_grants"] = len(order)
        for k, counts in enumerate(shares):
            for letter, count in zip(roles, counts):
                figures[f"reclaim_{name}_share{k}_{PORT_NAMES[LETTERS[letter]]}_flits"] = count
    name = case["midframe"]["output"]
    roles = case["outputs"][name]
    counts = midframe_run(case, depth, side(name), roles)
    if counts == midframe_run(case, depth, side(name), roles, ("no_reload",)):
        notes.append("the mid-frame writes do not tell the no_reload variant apart")
    for k, frame_counts in enumerate(counts):
        frame = case["midframe"]["first_frame"] + k
        for letter, count in zip(roles, frame_counts):
            figures[f"reclaim_{name}_midframe_frame{frame}_{PORT_NAMES[LETTERS[letter]]}_flits"] = count
    return figures, notes


def predict_pacing(case, depth):
    run = Run(depth)
    partners = run.partners
    partners.be_dest[WEST] = EAST
    partners.connections = list(case["connections"])
    buckets = {int(n): tuple(value) for n, value in case["buckets"].items()}
    run.start(configure_with([[None] * SLOTS for _ in range(4)], buckets=buckets))
    partners.be_on[WEST] = True
    figures = {}
    for phase in case["phases"]:
        for n, rate in phase.get("rates", {}).items():
            run.tile.rate[int(n)] = rate
        if "connections" in phase:
            partners.connections = list(phase["connections"])
            partners.connection_pointer = 0
        run.cycles(phase["settle"])
        begin = run.now + 1
        run.cycles(phase["window"])
        counts = defaultdict(int)
        for cycle, _, flit in partners.delivered:
            if begin <= cycle < begin + phase["window"]:
                counts[flit.connection] += 1
        unpaced = 0
        for n in partners.connections:
            if run.tile.rate[n] < UNPACED_RATE:
                figures[f"pacing_{phase['name']}_connection{n}_flits"] = counts[n]
            else:
                unpaced += counts[n]
        figures[f"pacing_{phase['name']}_unpaced_flits"] = unpaced
        figures[f"pacing_{phase['name']}_total_flits"] = sum(counts.values())
    return figures, []


PREDICTORS = {
    "workload": predict_workload,
    "window_rule": predict_window_rule,
    "aligned": predict_aligned,
    "streaming": predict_streaming,
    "reclaim_age": predict_reclaim_age,
    "pacing": predict_pacing,
}


def load_cases(paths=None):
    """Scenario files of the tile bench, by default every one in tests/cases."""
    paths = [Path(p) for p in paths] if paths else sorted(CASES.glob("*.json"))
    cases = [(path, json.loads(path.read_text())) for path in paths]
    return [(path, case) for path, case in cases if case.get("bench") == "noc_tile"]


def predict(case, depth):
    """Expected figures of one case at one depth as {name: (value, tolerance)} and the notes on its scenario."""
    if depth not in case["buffer_depths"]:
        return {}, [f"the {case['run']} scenario has no figures for BUFFER_DEPTH {depth}"]
    figures, notes = PREDICTORS[case["run"]](case, depth)
    tolerance = case.get("tolerance", {})
    return {name: (value, tolerance.get(name, tolerance.get("*", 0))) for name, value in figures.items()}, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="scenario files (default: every file in tests/cases)")
    args = parser.parse_args()
    status = 0
    for path, case in load_cases(args.cases):
        for depth in case["buffer_depths"]:
            figures, notes = predict(case, depth)
            print(f"RUN {case['run']} at BUFFER_DEPTH {depth}  ({path.name})")
            for name, (value, tolerance) in figures.items():
                margin = f"  +-{tolerance}" if tolerance else ""
                print(f"FIGURE {name} {value}{margin}")
            for note in notes:
                print(f"NOTE {note}")
                status = 1
    if not args.cases:
        figures, notes = predict_cluster_config()
        print("RUN cluster configuration access, in clk cycles from the issue")
        for name, value in figures.items():
            print(f"FIGURE {name} {value}")
        for note in notes:
            print(f"NOTE {note}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
