# Dragontail-NOC

Dragontail-NOC is one cluster of an FPGA's hard network on chip, built in ASAP7 for a 1.2 GHz core clock. It holds
eight copies of a hardened four-port switch tile (`noc_tile`) in one column and a top (`noc_cluster`) with a register
stage on every link that leaves the cluster, a 32-bit AHB-Lite configuration slave on the 400 MHz fabric clock, and the
clock, reset, frame and scan distribution. Each tile has a guaranteed and a best-effort channel per input in flip-flop
FIFOs, a 4x4 crossbar, 32-slot time-division tables per output with same-cycle reclaim of idle slots by age and
deficit, credit-based links with ready lines, and token pacing of 16 connections at the endpoint input.

![Routed noc_cluster](runs/cluster_routed.png)

The routed cluster of run `release_8` (release 1.2), from its merged GDS: the eight copies in one column, the west
strip (AHB slave, clock spine, configuration bus and its port registers) on the left and the cross-link strip on the
right. The routed tile is in `runs/tile_routed.png`.

## Release 1.2

Release 1.2 changes the configuration crossing of the top. The tile is not changed.

- A core reset ends an access with ERROR whenever the slave sees the core not ready, also while the access waits out
  the hold after a fabric reset and at power-on. Before, a write held by the hold and met by a short core reset was
  performed once the core was ready again. The cluster bench's `held_core_reset` run covers core resets from 0 to 80
  `clk` cycles after the held access, and `first_access` the access at power-on.
- The crossing's held registers load one `fclk` cycle before the request rises, and the request rises only while the
  fabric reset synchronizer reads released, so an asynchronous fabric reset cannot issue an access with a torn address
  or data. The raw `fabric_rst_n` no longer reaches the crossing. An access takes one `fclk` cycle more (the Interface,
  section AHB-Lite slave).
- `fabric_rst_n` is timed as an `fclk` input with the AHB budget, setup and hold. The sign-off's crossings entry for it
  covers the slave alone, and a planted fault (`raw_reset_into_crossing`, the RTL of `0410c1f`) shows that the
  crossings check catches the old structure.
- The cluster's global route stage keeps the east clock branches' wires through its incremental routes, and fails if
  one is lost.
- New checks: `make link-reset` (the tile's first credit after its own and its partners' resets, in `make test`) and
  `make access-lengths` (the access lengths over clock ratios and `fclk` phases).

Release 1.2 is built by run `release_8` (`runs/release_8.rst`): `make release RECORD=noc_cluster` in the main checkout
with an empty build folder, from 01:45 to 07:09 UTC, and it ended with `make release: PASS, both levels signed off and
every check passed`. Its layout stages ran with the inputs of `31cc5f0`; the two merges that landed during the tile's
build changed tests and documents only.

- SIGNOFF PASS for the tile (28 passed) and the cluster (30 passed, its run with `--record` renewing the cluster's
  rows of `runs/signoff.csv`), and SIGNOFF PASS with `signoff run signoff/NAME.toml --release` at both levels on the
  same databases (tile 28, cluster 31 passed, the record check 161 and 33 of 33 items); `signoff/pending` is empty.
- The tile's sign-off figures are those of release 1.1. The cluster: setup +10.13 ps (`func` SS), hold +5.19 ps (FF),
  176.63 mW, 21,323 top cells, static IR drop 1.209%.
- PASS for scan shift (72,852 scan flops), four-state, copy IR (worst copy 8.56 mV), flat timing (setup +7.4 ps SS,
  hold +3.0 ps FF), layout figures, `make handoff` (read check, model check of 5 modes and corners), the band check
  and the abstract check, and the chip trial (3,925 M6 and 1,336 M7 nets, one on every free track, 0 violations).
  The IR maps are in `runs/ir_maps.rst` (worst copy 0, 8.56 mV on VDD).
- CI: `.ci/run` in a fresh clone of `0a26c46` with an empty home folder passed in 5 min 43 s.

The cluster's ECO is a stage of the flow that derives its changes from each build's own routed database, so no script
or patch of an earlier ECO or metal change is left that the new layout no longer needs.

## Release 1.1

Release 1.1 is built by run `release_5` (`runs/release_5.rst`): `make release` in a clone with an empty build folder,
whose every stage ran with the inputs of flow commit `ff56498` (the clone was made at `2e34d77` and brought to
`ff56498` while its tile was built, before any cluster stage ran; no tile stage input changed). Its chip trial then
found six band tracks that the abstract's free-track list held free wrongly; commit `7f645e9` fixed the list and the
trial without changing any stage input, and `make release` ran again to the end in the same clone and build folder at
`7f645e9`, every stage up to date and every step after them run:

- `make release: PASS, both levels signed off and every check passed` (03:50 to 05:34 UTC).
- SIGNOFF PASS for the tile (27 passed) and the cluster (29 passed), and SIGNOFF PASS with
  `signoff run signoff/NAME.toml --release` at both levels on the same databases; `signoff/pending` is empty.
- PASS for scan shift, four-state, copy IR, flat timing, layout figures, `make handoff` (read check and model check
  of 5 modes and corners), the band check, the abstract check, the chip trial (3,925 M6 and 1,327 M7 nets, one on
  every free track, 0 violations) and the IR maps (`runs/ir_maps.rst`).
- A second build (run `release_4`) gave the same database at all 27 stages of both levels (`make compare-builds`).

Run `release_6` (`runs/release_6.rst`) is one uninterrupted `make release` in a fresh clone of `7f645e9` with an
empty build folder: `make release: PASS, both levels signed off and every check passed` after 4 h 14 min, and
`make compare-builds` found its 27 stage databases the same as `release_5`'s, so the figures of `release_5` are its
figures too.

The commits after `7f645e9` change records and documents only. The lock check needs the locked files beside the
checkout, which a clone has not, so the clone's runs gave it N/A; `signoff run ... --only lock` passes at both levels
in the main checkout.

Changes from release 1.0.1, each with its record:

| Change | Record |
|---|---|
| The top keeps the tile's reserved M6 bands free of its signals across the whole cluster, with routing obstructions found from the tile master and the copies' origins; the clock tree stage routes the clock spine's eight east branches alone, each on one band track, before any other net is routed, and `make cluster-band-check` fails on any other net in a band | `runs/cluster_branch_route.rst`, `runs/release_5.rst`, integration notes (Physical integration) |
| The cluster's abstract blocks on M6 and M7 only what the cluster uses and lists the free tracks, measuring each obstruction at the width of the merged obstruction as the router does; `make abstract-check` holds every M6 and M7 shape of the routed cluster inside it, and `make abstract-trial` routes a net on every free track across it in a one-instance chip; the list of release 1.1 is in the integration notes | `runs/abstract_trial.rst` |
| Timing models of both levels from one method (`flow/scripts/timing_model.tcl`), with measured reset and strap arcs, the typical models checked, and `shift` models at SS and FF | `runs/timing_models.rst` |
| The cluster ECO fails on any marker that the router leaves, and routes again in a new session after DRT-1231 | `runs/cluster_eco_markers.rst` |
| No mirroring pass in the detailed placer, whose order followed memory addresses; `make compare-builds` compares every stage database of two builds | `runs/build_repeat.rst`, `runs/release_5.rst` |
| The tile's ECO aims at 3 ps of setup and hold, so that sign-off keeps a guard band of 2 ps at SS and FF | `runs/release_3.rst` |
| The IR analysis takes the top's activity from the cluster bench's sustained workload | `runs/ir_top_activity.rst` |
| `make release`: `make signoff`, then the hand-off views with their checks, the band and abstract checks and the IR maps on the same build | `runs/release_5.rst` |

## Release 1.0.1

Release 1.0.1 is tagged `v1.0.1`. It was signed off: one uninterrupted `make
signoff` in a fresh clone at `cff0ef0` with an empty build folder (run `release_2`, `runs/release_2.rst`) built both
levels from synthesis to GDS, gave SIGNOFF PASS for the tile (27 passed) and the cluster (29 passed), and passed every
own check: flat timing, scan shift, four-state, copy IR and layout figures. `signoff/pending` is empty. Both sign-off
runs with `--record` on that build then gave SIGNOFF PASS again and wrote `runs/signoff.csv`. The lock check needs the
locked files beside the checkout, which a clone has not, so the clone's runs gave it N/A; `signoff run ... --only lock`
passes at both levels in the main checkout. Between release 1.0 (tag `v1.0`, `5d20f7e`) and `cff0ef0` only the cluster
bench (a W1C check in `ahb_errors`, which catches one more mutant) and documents changed.

Release 1.0 was built in run `release_1` (`runs/cluster_eco.rst`): a `make` from an empty build folder while the
cluster's ECO stages were being added, whose sign-off passed after one record was updated, and a second `make signoff`
on that run's files. The same commands do not give the same layout twice: `release_2` differs from `release_1` from the
tile's clock tree stage on (two cells mirrored differently), and its figures below differ by a few ps and cells.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks, and PASS with `--release` | `release_8` |
| Cluster sign-off | SIGNOFF PASS | PASS, 30 checks, and PASS with `--release` (31) | `release_8` |
| Tile instances (no taps, endcaps, fill) | about 28,000 | 29,621 synthesized, 33,424 routed | `release_5`, `release_8` |
| Top instances | about 14,000 | 21,323 routed (`release_8`); 16,141 placed and 22,133 routed in `release_1` (`runs/cell_growth.rst`) | `release_8`, `release_1` |
| Tile utilization | 52% square at floorplan | 45.6% of the core at floorplan, 54% placed, 59.1% routed | `tile_closure_2` (`release_5`: 59.2% routed) |
| Tile die | at most 10,400 um2 | 101.79 um square, 10,361 um2 | `release_5` |
| Cluster die | at most 117,500 um2 | 128.094 x 913.566 um, 117,022 um2 | `release_8` |
| Tile flits per 1000 cycles, peak workload | at least 4000 | 4000 (tile bench), 4000 at the lowest tile (cluster bench) | both sign-off runs of `release_8` |
| Guarantee shortfall, peak workload | 0 | 0 at both levels | both sign-off runs of `release_8` |
| Tile setup and hold, both modes, SS, TT and FF | 0, with a guard band of 2 ps | setup +5.23 ps (SS), hold +3.005 ps (FF) | `release_5`, `release_8` |
| Cluster setup and hold, both modes, SS, TT and FF | 0, with a guard band of 2 ps | setup +10.13 ps (SS); hold +5.19 ps (FF), +28.9 ps (SS) | `release_8` |
| Tile clock insertion delay | under 200 ps | 189.5 ps mean at SS, 126.0 ps at FF | `release_5` |
| Tile port register skew | 5% of the period (41.65 ps) | 23.7 ps | `release_5` |
| Tile static IR drop at peak power | 0.3% (tile share) | 0.190% (1.327 mV) | `release_5` |
| Cluster static IR drop at sign-off | | 1.209% (8.46 mV) | `release_8` |
| Static IR drop at every copy, 1.25 times peak power | 21 mV, tile part 2.625 mV | 8.56 mV worst copy (copy 0, VDD), tile part 1.75 mV, top part at most 7.28 mV, the top's own cells 9.03 mV, top 18.78 mW with its activity from the cluster workload (`make copy-ir` PASS); maps in `runs/ir_maps.rst` | `release_8` |
| Tile timing models against the flat tile | never kinder | view-accuracy PASS at the tile's pins, 25,240 arcs, `func` at SS, TT and FF and `shift` at SS and FF, at least 0.03 ps less kind (`runs/release_5.rst`); at the cluster's inputs, with the top's drivers, up to 3.69 ps kinder at hold (`runs/flat_compare.rst`, Open items below) | `release_5`, `flat_compare_3` |
| Cluster timing models against the flat cluster | never kinder | model check PASS, `func` at SS, TT and FF and `shift` at SS and FF, resets and straps included: on every port group at least 0.44 ps less kind than the cluster's netlist with each copy timed by the tile's views (which read up to 3.69 ps more hold than the copies' netlists, Open items below) | `release_8` |
| SLVT share of cells | at most 35% | 12.7% tile, 7.8% top, 12.3% in all; copies' clock pins 5.7 ps apart at SS | `release_8` |
| Routing, DRC and LVS | clean | sign-off routing rules 0 (nets with a non-default rule held to the LEF spacing), 0 DRC violations, LVS traced clean at both levels; the cluster's detailed route and its ECO's route ended at 0 markers with the clock nets' double spacing | `release_8` |
| Channels between copies | at most 12 um | 11.874 um, pitch 113.664 um | `release_2` |
| Flat timing of the cluster with every copy's netlist and SPEF | 0 | PASS: setup +7.4 ps (SS), hold +3.0 ps (FF, `func` and `shift`); in `release_1` -4.9 ps hold at FF before the ECO | `release_8` |
| Scan shift through every chain | all bits | PASS: cluster 9 chains, 72,852 scan flops, 64 lockup latches, 9,393 shift cycles; tile 8 chains of 1,083 | `release_8` |
| Four-state reset of both levels, RTL and netlists | no unknown control output | PASS, 4 of 4 simulations | `release_8` |
| Mutants caught (85% of 30, 70% of 20 control) | 85%, 70% | tile 100%, 100%; cluster 96.7%, 100% | `release_8` |
| Line and branch coverage of the benches | 90% | 100% and 100% at both levels | `release_8` |
| Power at the peak workload | | tile 19.56 mW, cluster 176.63 mW | `release_8` |

Run names refer to the records in `runs/`: `runs/release_8.rst` (run `release_8`, the release build of 1.2), `runs/release_7.rst` (run `release_7`, its first attempt on the previous machine, stopped in the cluster's detailed route), `runs/release_5.rst` (runs `release_5`, the release build of 1.1, and
`release_4`, its second build), `runs/release_6.rst` (run `release_6`, the same build in one `make release`), `runs/abstract_trial.rst`, `runs/release_2.rst` (run `release_2`, the release build of 1.0.1),
`runs/release_3.rst` (run `release_3`, the first `make release`), `runs/cluster_eco.rst` (run `release_1`, the cluster's ECO and both sign-off runs), `runs/tile_closure.rst`, `runs/cluster_closure.rst`, `runs/ir_maps.rst`, `runs/ir_top_activity.rst` and `runs/handoff_views.rst`.

## Status

RTL changes after the freeze at `fa2e808`, each with its reason in the commit message: a port register stage per copy
on the configuration bus (`f13af46`, `013cc13`), the row match of the tile's route compare taken from the group
compares (`c46b77f`), a reset register per copy for the tile's pin apart from the link registers' (`10bffce`), and
in the configuration crossing a request that rises one `fclk` cycle after its held registers load and only while the
fabric reset synchronizer reads released, with an access that ends with ERROR whenever the slave sees the core not
ready, also during the hold after a fabric reset (`3822938`, `c6f95f7`).

Closed: the tile's power grid (0.189% against 0.3%) and its timing; the configuration path into the copies (the
cluster's setup missed by 9.4 ps before); tile timing models that are never kinder than the flat tile at SS, TT and FF
(`make view-accuracy`, at the tile's pins); the cluster's hold at FF on the cross-link inputs into the copies, by the ECO stage on the
routed database (`runs/cluster_eco.rst`); the copy port monitor of the configuration rules (`make copy-port-monitor`),
the design review of the configuration change (`make config-review`) and the tile's credit return after its own and
its partners' resets (`make link-reset`), all three in `make test`; the access lengths over clock ratios and `fclk`
phases (the Interface, section AHB-Lite slave), which `make access-lengths` repeats in about five minutes outside
`make test`; the cell census of both levels (`make cell-census`, `runs/cell_growth.rst`); IR maps of every copy
(`make ir-maps`); the hand-off views of both levels and their checks (`make handoff`, PASS).

Open items and known weaknesses, none of them in `signoff/pending`:

- The east clock branches are routed in the clock tree stage, and the global route stages give them the placement
  estimate of their parasitics, since the global router leaves nets with wires out of its own; their extracted
  parasitics count from the route stage on (`runs/cluster_branch_route.rst`).
- The chip trial gives each net its own track as its guide and runs the detailed router alone, so the specification's
  global route of the trial is not shown. OpenROAD's global router, given the same nets on the release abstract,
  reported overflow on M6 and M7 with cells inside the bands at zero capacity (cause not found), its CUGR mode stopped
  on GRT-0286, and on the tile's abstract it counts one track fewer at each band edge than the detailed router finds
  (`runs/abstract_trial.rst`). The integration notes advise guides of the chip's own for the express links.
- The copies' link inputs leave little between setup and hold: in `release_1` the cross-link inputs into the copies'
  east inputs had about 10 ps between setup (+6.3 ps at SS) and hold after the ECO's buffers; in `release_8` the
  worst setup is +10.13 ps at SS and the worst hold +5.19 ps at FF, both on cross-link inputs into east inputs. The
  chip must keep both ends of the 420 ps budget.
- Flat timing reads +7.4 ps of setup from the input of sign-off's worst setup, 2.78 ps less than sign-off. `make
  flat-compare` (`runs/flat_compare.rst`) finds the cause: flat timing counts the port budgets from a register of its
  own choosing, 3.97 ps later at SS (0.97 ps at FF) than sign-off's; from sign-off's register it reads +11.34 ps there.
  The 1.0 ps of `release_5` was not analysed.
- Sign-off's tile views read up to 3.69 ps more hold at FF than flat timing at the cluster's inputs into the copies,
  counted from the same register (`cross_in_flit[143]`; 220 inputs by more than 0.01 ps, 52 by more than 2 ps; run
  `flat_compare_3` on `release_8`). The top's last cell drives the copy's pin capacitance lumped in sign-off's session
  and the copy's wire behind its resistance flat, so it is slower in sign-off. `make view-accuracy` measures from the
  copies' pins and does not see it. No input misses flat (worst +3.07 ps, `cross_in_flit[431]`, where sign-off's worst
  is +5.19 ps), and the cluster's models, timed against the same views, inherit the difference. At setup the views
  are kinder by 0.30 ps at most.
- Flat timing's second SPEF read gives the copies' wire capacitance once only because the SDC updates the timing
  between the reads (`runs/flat_compare.rst`, section Reading the parasitics); no check guards that.
- On `release_2`'s inputs the cluster ECO's first session stopped on DRT-1231 and only the second routed to 0 markers;
  the cause of DRT-1231 is not found (`runs/cluster_eco_markers.rst`). In `release_5` and `release_8` one session routed to 0.
- The guard band is kept by the tile's ECO. The cluster's own figures (+10.13 ps setup, +5.19 ps hold in `release_8`)
  lie above 2 ps through its repair margins and its ECO's 5 ps hold target, which have not changed.
- Release 1.2 was built once: no second build was compared with `make compare-builds`, and `make view-accuracy` was
  not run again (the tile's final database has the checksum of release 1.1's, on which it passed).
- The tile's back-end stages repeat the extraction lines that the cluster's share (`flow/scripts/cluster_backend.tcl`).
- The tile's RTL comments in `noc_tile.sv`, `tile_input_unit.sv` and `tile_credit_counter.sv` say "the tile's own
  first cycle after reset" for what the Interface (section Link protocol) calls the last cycle of the tile's own reset.
  They are left as they are, since a change to a tile source would redo the tile's layout.
- Away from the rated clocks `make access-lengths` allows any access length from nine to twelve cycles, so a change
  that adds a cycle only at other clock ratios would pass it. A simulation has no metastability, so a synchronizer that
  resolves late shows only where a clock edge falls exactly on the other clock's edge.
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
| `make cluster-linked REPLACE_FINAL=1` | the synthesized cluster with scan flops as its final database, which the sign-off's planted fault of the crossing uses; it overwrites a routed final database |
| `make tile-handoff` | the routed tile: database, GDS, abstract, timing models, netlist, SPEF and SDC in `build/handoff/noc_tile` |
| `make cluster-gds` | the routed cluster with the tile's GDS merged |
| `make signoff-tile`, `make signoff-cluster` | the full sign-off run of each level, the tile first |
| `make own-checks` | flat timing, layout figures, IR drop at every copy, scan shift and four-state on the final files |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks; fails unless all pass. `RECORD="noc_cluster"` (or `noc_tile`, or both) lets that level's run also renew its rows of `runs/signoff.csv` after a change that moves its figures |
| `make release` | `make signoff`, then `make handoff`, the band check, both abstract checks and the IR maps on the same build |
| `make compare-builds OTHER=folder` | every stage database of both levels against another build folder's, by checksum |
| `make flat-compare PORT=name` | the worst setup and hold path from one cluster input, flat and as sign-off times it, split into the parts that make the slacks differ; `PORT=all` compares every port's slack with both counting from sign-off's registers (`runs/flat_compare.rst`) |
| `make ir-maps`, `make copy-ir-propagated`, `make cell-census`, `make view-accuracy`, `make handoff` | IR maps of every copy, the IR drop with the top's inputs toggling in half the cycles instead of the cluster workload, cells added by stage, tile models against the flat tile, hand-off views |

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
