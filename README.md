# Dragontail-NOC

Dragontail-NOC is one cluster of an FPGA's hard network on chip, built in ASAP7 for a 1.2 GHz core clock. It holds
eight copies of a hardened four-port switch tile (`noc_tile`) in one column and a top (`noc_cluster`) with a register
stage on every link that leaves the cluster, a 32-bit AHB-Lite configuration slave on the 400 MHz fabric clock, and the
clock, reset, frame and scan distribution. Each tile has a guaranteed and a best-effort channel per input in flip-flop
FIFOs, a 4x4 crossbar, 32-slot time-division tables per output with same-cycle reclaim of idle slots by age and
deficit, credit-based links with ready lines, and token pacing of 16 connections at the endpoint input.

![Routed noc_cluster](runs/cluster_routed.png)

The routed cluster of run `cluster_closure`, from its merged GDS: the eight copies in one column, the west strip
(AHB slave, clock spine, configuration bus and its port registers) on the left and the cross-link strip on the right.
The routed tile of run `tile_closure_2` is in `runs/tile_routed.png`.

## Release 1.0

Release 1.0 is the commit that carries this README, tagged `v1.0`. It is not signed off. The tile passes its full
sign-off (`SIGNOFF PASS`, run `tile_closure_2`, commit `066e4f4`), and the cluster's sign-off on it is open on one
item, hold at FF on nine cluster inputs into the copies (-3.8 ps), listed in `signoff/pending` with its cause.
`signoff run signoff/NAME.toml --release` on this commit gave SIGNOFF FAIL for the cluster (29 passed, failed: slack, the hold item that the release bars keep open) for the cluster and SIGNOFF PASS for the tile (28 passed) for the
tile. One `make signoff` from an empty build folder has not been run; the figures below come from the stages that
`make` built from committed files in one build folder, and from `signoff run ... --record` (`runs/signoff.csv`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks | `tile_closure_2` at `066e4f4` |
| Cluster sign-off | SIGNOFF PASS | OPEN on one item: hold at FF, -3.8 ps at 9 cluster inputs (listed); 28 other checks pass | `cluster_closure` at `10bffce` |
| Tile instances (no taps, endcaps, fill) | about 28,000 | 29,621 synthesized, 33,313 routed | `tile_closure_2` |
| Top instances | about 14,000 | 16,124 placed, 22,131 routed | `cluster_closure` |
| Tile utilization | 52% square at floorplan | 45.6% of the core at floorplan, 54% placed, 59.1% routed | `tile_closure_2` |
| Tile die | at most 10,400 um2 | 101.79 um square, 10,361 um2 | `tile_closure_2` |
| Cluster die | at most 117,500 um2 | 128.094 x 913.566 um, 117,021 um2 | `cluster_closure` |
| Tile flits per 1000 cycles, peak workload | at least 4000 | 4000 (tile bench), 4000 at the lowest tile (cluster bench) | both sign-off runs |
| Guarantee shortfall, peak workload | 0 | 0 at both levels | both sign-off runs |
| Tile setup and hold, both modes, SS, TT and FF | 0 | setup +2.4 ps (SS), hold +0.07 ps (FF) | `tile_closure_2` |
| Cluster setup and hold, both modes | 0 | setup +35.0 ps (SS); hold +24.0 ps at SS, -3.8 ps at FF on 9 of 12,159 endpoints (listed) | `cluster_closure` |
| Tile clock insertion delay | under 200 ps | 189.0 ps mean at SS, 125.7 ps at FF | `tile_closure_2` |
| Tile port register skew | 5% of the period (41.65 ps) | 24.3 ps | `tile_closure_2` |
| Tile static IR drop at peak power | 0.3% (tile share) | 0.189% (1.33 mV) | `tile_closure_2` |
| Static IR drop at every copy, 1.25 times peak power | 21 mV, tile part 2.625 mV | 8.93 mV worst copy (copy 0), tile part 1.75 mV, top part at most 7.64 mV, the top's own cells 9.46 mV (`make ir-maps`, PASS) | `cluster_closure` |
| Tile timing models against the flat tile | never kinder | view-accuracy PASS, 15,144 arcs at SS, TT and FF | `tile_closure_2` |
| SLVT share of cells | at most 35% | 12.8% tile, 8.1% top, 12.4% in all; copies' clock pins 6.9 ps apart at SS | `cluster_closure` |
| Routing, DRC and LVS | clean | 0 router markers, 0 DRC violations, LVS traced clean at both levels | both sign-off runs |
| Channels between copies | at most 12 um | 11.874 um, pitch 113.664 um | `cluster_closure` |
| Flat timing of the cluster with every copy's netlist and SPEF | 0 | setup +2.4 ps at SS (was -40.1 ps); hold -4.9 ps at FF on 19 endpoints (listed) | `cluster_closure` |
| Mutants caught (85% of 30, 70% of 20 control) | 85%, 70% | tile 100%, 100%; cluster 96.7%, 95% | `c46b77f`, `10bffce` |
| Line and branch coverage of the benches | 90% | 100% and 100% at both levels | `c46b77f`, `10bffce` |
| Power at the peak workload | | tile 19.54 mW, cluster 176.8 mW | both sign-off runs |

Run names refer to the records in `runs/` (`runs/tile_closure.rst`, `runs/cluster_closure.rst`, and the own checks in
`runs/ir_maps.rst`).

## Status

RTL changes after the freeze at `fa2e808`, each with its reason in the commit message: a port register stage per copy
on the configuration bus (`f13af46`, `013cc13`), the row match of the tile's route compare taken from the group
compares (`c46b77f`), and a reset register per copy for the tile's pin apart from the link registers' (`10bffce`).

Closed: the tile's power grid (0.189% against 0.3%) and its timing, with SIGNOFF PASS; the configuration path into the
copies (the cluster's setup now has +35.0 ps at SS, where it missed by 9.4 ps); tile timing models that are never kinder than the flat tile at SS,
TT and FF (`make view-accuracy`); the copy port monitor of the configuration rules (`make copy-port-monitor`) and the
design review of the configuration change (`make config-review`), both in `make test`; the cell census of both levels
(`make cell-census`, `runs/cell_growth.rst`), which found the scan-enable repair in the tile's placement, now gone; IR
maps of every copy (`make ir-maps`).

Open, as `signoff/pending` lists them: hold at FF on nine cluster inputs into the copies' east inputs (-3.8 ps at
sign-off, -4.9 ps at 19 endpoints in flat timing), where a delay buffer per bit by an ECO on the routed cluster is the
next step (`runs/cluster_closure.rst`). The hand-off target `make handoff` and its checks are in the flow, but were
not run on the final databases (`runs/handoff_views.rst` names the databases they ran on). The cluster's abstract
blocks every layer over its outline, the tile's reserved M6 bands included. Two cluster mutants survive (the test
plan, section Sign-off checks, gives each reason); the copy port monitor catches the second. The design is not signed
off.

## Use
## Use

Tools: the `signoff` command (the project's sign-off; nothing here replaces its checks), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Python 3, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make test` | the CI checks: benches and mutants of both levels, the tile flow through global placement with its checks and early sign-off, and early sign-off of the top |
| `make model` | the Murphi models of the link protocol and the tile pipeline (outside CI) |
| `make tile-place` | the tile flow through detailed placement (`make tile-report`, `make tile-check` for its timing and floorplan checks) |
| `make cluster-place` | the cluster flow through detailed placement (`make cluster-check`, `make cluster-images`) |
| `make tile-handoff` | the routed tile: database, GDS, abstract, timing models, netlist, SPEF and SDC in `build/handoff/noc_tile` |
| `make cluster-gds` | the routed cluster with the tile's GDS merged |
| `make signoff-tile`, `make signoff-cluster` | the full sign-off run of each level, the tile first |
| `make own-checks` | flat timing, layout figures, IR drop at every copy, scan shift and four-state on the final files |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks; fails unless all pass |
| `make ir-maps`, `make cell-census`, `make view-accuracy`, `make handoff` | IR maps of every copy, cells added by stage, tile models against the flat tile, hand-off views |

The test command is `make test`. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table, test plan |
| `rtl/` | SystemVerilog of both levels |
| `tb/` | testbenches of both levels |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, with the locked limits |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written for the project |
