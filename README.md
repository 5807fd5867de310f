# Dragontail-NOC

Dragontail-NOC is one cluster of an FPGA's hard network on chip, built in ASAP7 for a 1.2 GHz core clock. It holds
eight copies of a hardened four-port switch tile (`noc_tile`) in one column and a top (`noc_cluster`) with a register
stage on every link that leaves the cluster, a 32-bit AHB-Lite configuration slave on the 400 MHz fabric clock, and the
clock, reset, frame and scan distribution. Each tile has a guaranteed and a best-effort channel per input in flip-flop
FIFOs, a 4x4 crossbar, 32-slot time-division tables per output with same-cycle reclaim of idle slots by age and
deficit, credit-based links with ready lines, and token pacing of 16 connections at the endpoint input.

![Routed noc_tile](runs/tile_routed.png)

The picture is the routed tile of run `tile_request_skew_route` from its GDS: M5 (orange) up and down, and the tile's
M6 straps (purple) in the tracks between the reserved M6 bands, which stay open for the top.

![Routed noc_cluster](runs/cluster_routed.png)

The routed cluster of run `cluster_grid_margins`, from its merged GDS: the eight copies in one column, with the top's
west strip (slave, clock spine, configuration bus) on the left.

## Targets and results

| Target | Limit | Measured | Run or commit |
|---|---|---|---|
| Tile placed instances (no taps, endcaps, fill) | about 28,000 | 33,143 routed, 29,521 synthesized, 26,596 logic cells | tile sign-off at `883aa1a` |
| Top placed instances | about 14,000 | 18,458 after tree, hold repair and routing | `cluster_grid_margins` |
| Tile flits per 1000 cycles, peak workload | at least 4000 | 4000 (tile bench), 4000 at the lowest tile (cluster bench) | tile sign-off at `883aa1a`, `27c35eb` |
| Guarantee shortfall, peak workload | 0 | 0 at both levels | tile sign-off at `883aa1a`, `27c35eb` |
| Hop leaving the cluster | at most 4 cycles | 4 | cluster bench `aligned`, `27c35eb` |
| Tile setup at SS, extracted, 5% OCV | 0 | -2.9 ps at one endpoint (listed in `signoff/pending`) | tile sign-off at `883aa1a`, again at `2fc2941` |
| Cluster setup and hold, both modes, SS, TT and FF | 0 | -9.4 ps setup at one endpoint (listed in `signoff/pending`), +8.0 ps hold | `cluster_grid_margins` |
| Tile hold at SS and FF, both modes | 0 | +0.02 ps | tile sign-off at `883aa1a` |
| Tile clock insertion delay | under 200 ps | 189.7 ps mean at SS, 126.3 ps at FF | tile sign-off at `883aa1a` |
| Tile port register skew | 5% of the period (41.65 ps) | 33.2 ps | tile sign-off at `883aa1a` |
| Tile static IR drop at peak power | 0.3% (tile share) | 0.597% VDD, 0.570% VSS (listed in `signoff/pending`) | tile sign-off at `883aa1a` |
| Static IR drop at every copy, 1.25 times peak power | 21 mV | 12.12 mV worst copy, 10.35 mV the top's own cells; tile part over its share (listed in `signoff/pending`) | `cluster_grid_margins` |
| SLVT share of cells | at most 35% | 12.8% tile, 8.8% top, 12.6% in all | `cluster_grid_margins` |
| Tile routing, DRC and LVS | clean | 0 router markers, 0 DRC violations, LVS clean | tile sign-off at `883aa1a` |
| Cluster routing, DRC and LVS | clean | 0 router markers, 0 DRC violations, LVS traced clean | `cluster_grid_margins` |
| Tile square at 52% | 52% | 101.52 um die, 58.9% utilization after routing | tile sign-off at `883aa1a` |
| Channels between copies | at most 12 um | 11.886 um, pitch 110.976 um | `cluster_depth5_place_5` |
| Skew between the eight tile clock pins | 10 ps | 5.1 ps at SS, 4.2 ps at FF | `cluster_grid_margins` |
| Flat timing of the cluster with every copy's netlist and SPEF | 0 | setup -40.1 ps at SS, hold -1.1 ps at FF (listed in `signoff/pending`) | `cluster_grid_margins` |
| Mutants caught (26 of 30, 14 of 20 control) | 85%, 70% | tile 100%, 100%; cluster 96.7%, 90% | `6479a9b` |
| Line and branch coverage of the benches | 90% | tile 100%, 100%; cluster 100%, 100% | `6479a9b` |

Run names refer to the records in `runs/`; the figures of a sign-off run are those of `signoff run
signoff/NAME.toml` on the named commit, recorded in `runs/signoff.csv`.

## Status

RTL freeze: the RTL of both levels is frozen at commit `fa2e808`. From here an RTL change needs a reason from a report,
a review or a failing test, written in its commit message.

Closed: the specification, interface, integration notes, review table and test plan; the Python reference model and
the two Murphi models (`make model`); both RTL levels at full size with `BUFFER_DEPTH` 5; the tile and cluster
benches with their mutants and full line and branch coverage; constraints by mode; the tile from synthesis through
scan, clock tree, routing, a flavour-swap timing ECO, GDS, abstract, three timing models and hand-off SDC
(`make tile-handoff`); the cluster on the routed tile's views through scan stitching with lockup latches, clock tree,
routing to M7, final database and merged GDS (`make cluster-gds`); the full sign-off runs of both levels; the own
checks `make flat-timing`, `layout-figures`, `copy-ir`, `scan-shift` and `four-state` on the final files of both
levels, each seen to fail on a bad input in `tests/cases/`.

Open, as `signoff/pending` lists them: the tile's IR drop (0.597% against its 0.3% share) and one tile setup endpoint
at -2.9 ps, which leave the cluster's `levels` check open; one cluster setup endpoint at -9.4 ps, a configuration
address into copy 3; in the own checks, flat timing (setup -40.1 ps on the same configuration paths, hold -1.1 ps on
cross-link inputs) and each copy's tile part of the IR drop. A tile with a denser grid and more hold on the scan
inputs passed its full sign-off in a trial (`tile_grid_trial`), and is not yet in the flow, since the cluster must
then be built again on it. Three mutants of the cluster survive; the test plan (section Sign-off checks) gives each
one's reason. The third breaks the rule of one access every four cycles at a tile's configuration port, which only a
probe at the tile's pins would see. `runs/cluster_grid_margins.rst`, `runs/own_checks_final.rst` and
`runs/tile_grid_trial.rst` give the figures and causes. The design is not signed off.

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
