# Dragontail-NOC

Dragontail-NOC is one cluster of an FPGA's hard network on chip, built in ASAP7 for a 1.2 GHz core clock. It holds
eight copies of a hardened four-port switch tile (`noc_tile`) in one column and a top (`noc_cluster`) with a register
stage on every link that leaves the cluster, a 32-bit AHB-Lite configuration slave on the 400 MHz fabric clock, and the
clock, reset, frame and scan distribution. Each tile has a guaranteed and a best-effort channel per input in flip-flop
FIFOs, a 4x4 crossbar, 32-slot time-division tables per output with same-cycle reclaim of idle slots by age and
deficit, credit-based links with ready lines, and token pacing of 16 connections at the endpoint input.

![Routed noc_cluster](runs/cluster_routed.png)

The routed cluster of run `release_1`, from its merged GDS: the eight copies in one column, the west strip (AHB
slave, clock spine, configuration bus and its port registers) on the left and the cross-link strip on the right. The
routed tile is in `runs/tile_routed.png`.

## Release 1.0

Release 1.0 is the commit that carries this README, tagged `v1.0`. It is signed off: both levels give SIGNOFF PASS in
run `release_1`, `make signoff` passed with every own check on that run's files, and `signoff/pending` is empty.

Run `release_1` built both levels with `make` from an empty build folder in a fresh clone: the tile from synthesis at
`c36dc28`, with the same figures as its run `tile_closure_2`, then the cluster, whose new hold ECO stage on the routed
database came in while the cluster's first stages ran (`8114ac4` to `ccec709`; the clone took each commit before the
stage that it changes started). That first `make signoff` (at `ccec709`) gave SIGNOFF PASS for the tile and failed the
cluster only on two records of the state before the ECO, the pending hold row and the recorded setup figure. With the
row gone, `signoff run signoff/noc_cluster.toml --record` gave SIGNOFF PASS (28 passed) and wrote `runs/signoff.csv`
(`07f6c22`). A second `make signoff` (at `07f6c22`), in a second checkout whose build folder held hard links to the
run's files so that make found every stage done, ran both sign-off runs and every own check again and passed: SIGNOFF
PASS for the tile (27 passed) and the cluster (29 passed), and flat timing, scan shift, four-state, copy IR and layout
figures all PASS. The lock check needs the locked files beside the checkout, which a clone has not, so the clones' runs
gave it N/A; `signoff run ... --only lock` passed at both levels in the main checkout. `signoff run signoff/NAME.toml
--release` on the same build at `0c6e165`, where `signoff/pending` became empty, gave SIGNOFF PASS at both levels (tile
27 passed, cluster 29 passed). After that, both sign-off runs with `--record` gave SIGNOFF PASS again and left
`runs/signoff.csv` as committed.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks | `release_1` (both `make signoff` runs) |
| Cluster sign-off | SIGNOFF PASS | PASS, 29 checks | `release_1` (second `make signoff`) |
| Tile instances (no taps, endcaps, fill) | about 28,000 | 29,621 synthesized, 33,313 routed | `release_1` |
| Top instances | about 14,000 | 16,141 placed, 22,133 routed | `release_1` |
| Tile utilization | 52% square at floorplan | 45.6% of the core at floorplan, 54% placed, 59.1% routed | `tile_closure_2` (`release_1` routed the same cell count and area) |
| Tile die | at most 10,400 um2 | 101.79 um square, 10,361 um2 | `release_1` |
| Cluster die | at most 117,500 um2 | 128.094 x 913.566 um, 117,022 um2 | `release_1` |
| Tile flits per 1000 cycles, peak workload | at least 4000 | 4000 (tile bench), 4000 at the lowest tile (cluster bench) | both sign-off runs |
| Guarantee shortfall, peak workload | 0 | 0 at both levels | both sign-off runs |
| Tile setup and hold, both modes, SS, TT and FF | 0 | setup +2.4 ps (SS), hold +0.07 ps (FF) | `release_1` |
| Cluster setup and hold, both modes, SS, TT and FF | 0 | setup +6.3 ps (SS); hold +4.8 ps (FF), +26.3 ps (SS) | `release_1` |
| Tile clock insertion delay | under 200 ps | 189.0 ps mean at SS, 125.7 ps at FF | `tile_closure_2` |
| Tile port register skew | 5% of the period (41.65 ps) | 24.3 ps | `tile_closure_2` |
| Tile static IR drop at peak power | 0.3% (tile share) | 0.189% (1.33 mV) | `release_1` |
| Cluster static IR drop at sign-off | | 1.21% (8.46 mV) | `release_1` |
| Static IR drop at every copy, 1.25 times peak power | 21 mV, tile part 2.625 mV | 8.93 mV worst copy (copy 0), tile part 1.75 mV, top part at most 7.64 mV, the top's own cells 9.46 mV (`make copy-ir` PASS, `runs/ir_maps.rst`) | `release_1` |
| Tile timing models against the flat tile | never kinder | view-accuracy PASS, 15,144 arcs at SS, TT and FF | `tile_closure_2` |
| Cluster timing models against the flat cluster | never kinder | model check PASS at SS and FF: on every judged port group at least 0.24 ps less kind than flat (`runs/handoff_views.rst`) | `release_1` |
| SLVT share of cells | at most 35% | 12.8% tile, 8.0% top, 12.4% in all; copies' clock pins 6.8 ps apart at SS | `release_1` |
| Routing, DRC and LVS | clean | 0 router markers, 0 DRC violations, LVS traced clean at both levels | both sign-off runs |
| Channels between copies | at most 12 um | 11.874 um, pitch 113.664 um | `release_1` |
| Flat timing of the cluster with every copy's netlist and SPEF | 0 | PASS: setup +2.4 ps (SS), hold +0.1 ps (FF, `func`), +1.3 ps (FF, `shift`); before the ECO -4.9 ps hold at FF | `release_1` |
| Scan shift through every chain | all bits | PASS: tile 8 chains of 1,083; cluster 9 chains, 72,851 scan flops, 64 lockup latches | `release_1` |
| Four-state reset of both levels, RTL and netlists | no unknown control output | PASS, 4 of 4 simulations | `release_1` |
| Mutants caught (85% of 30, 70% of 20 control) | 85%, 70% | tile 100%, 100%; cluster 96.7%, 95% | both sign-off runs |
| Line and branch coverage of the benches | 90% | 100% and 100% at both levels | both sign-off runs |
| Power at the peak workload | | tile 19.54 mW, cluster 176.75 mW | both sign-off runs |

Run names refer to the records in `runs/`: `runs/cluster_eco.rst` (run `release_1`, the cluster's ECO and both
sign-off runs), `runs/tile_closure.rst`, `runs/cluster_closure.rst`, `runs/ir_maps.rst` and `runs/handoff_views.rst`.

## Status

RTL changes after the freeze at `fa2e808`, each with its reason in the commit message: a port register stage per copy
on the configuration bus (`f13af46`, `013cc13`), the row match of the tile's route compare taken from the group
compares (`c46b77f`), and a reset register per copy for the tile's pin apart from the link registers' (`10bffce`).

Closed: the tile's power grid (0.189% against 0.3%) and its timing; the configuration path into the copies (the
cluster's setup missed by 9.4 ps before); tile timing models that are never kinder than the flat tile at SS, TT and
FF (`make view-accuracy`); the cluster's hold at FF on the cross-link inputs into the copies, by the ECO stage on the
routed database (`runs/cluster_eco.rst`); the copy port monitor of the configuration rules (`make copy-port-monitor`)
and the design review of the configuration change (`make config-review`), both in `make test`; the cell census of both
levels (`make cell-census`, `runs/cell_growth.rst`); IR maps of every copy (`make ir-maps`); the hand-off views of both
levels and their checks (`make handoff`, PASS).

Open items and known weaknesses, none of them in `signoff/pending`:

- The cluster's abstract blocks every layer over its outline, the tile's reserved M6 bands included, so the chip gets no
  track for express links over the cluster, although the cluster's own M6 wire is 1,035 um. An abstract that opens the
  free band tracks is not written.
- The cross-link inputs into the copies' east inputs have about 10 ps between setup (+6.3 ps at SS) and hold after the
  ECO's buffers; the chip must keep both ends of the 420 ps budget.
- The cluster's timing models carry the tool's arcs for the resets and straps, which are kinder than the netlist's bound
  (70 ps at `core_rst_n`, SS): time those on the netlist. The typical models are not compared with flat timing, and
  there is no model of the `shift` mode.
- The cluster ECO's retry after DRT-1231 was needed on a trial on the tile and did not run on the cluster; it has not
  been seen to work.
- The tile's view writer (`flow/scripts/tile_views.tcl`) and the cluster's (`flow/scripts/handoff_timing_model.tcl`)
  hold the same method in two copies, and the tile's back-end stages repeat the extraction lines that the cluster's now
  share (`flow/scripts/cluster_backend.tcl`). Merging them changes the inputs of the signed-off tile's stages, so it
  waits for the next change to the tile.
- One cluster mutant survives, the AHB slave's `error_first_cycle` stuck at 0, which only a transfer with `ahb_hready`
  high in the first cycle of an ERROR response could show, and AHB-Lite does not allow one (the test plan, section
  Sign-off checks).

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
